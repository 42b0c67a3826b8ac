# =============================================================================
# power.mk: bench runs that record activity for power
# =============================================================================

SIM_EXE           ?= poppy
BUILD             ?= build
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_NETLIST    ?= $(BUILD)/pnr/final.v

POWER_DIR         ?= $(BUILD)/power
POWER_NETLIST     ?= $(LAYOUT_NETLIST)
POWER_BENCH       ?= tb/fft_engine_tb.sv
POWER_BENCH_TOP   ?= fft_engine_tb
POWER_MODELS      ?= sim/fakeram_256x64.v
POWER_KIT_CELLS   ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POWER_SEED        ?= 1
POWER_SIM_THREADS ?= 1
POWER_RTL_FILES   ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Gate-level runs for power and the quiet check, and the RTL run for the
# quiet check; each run's window is a pair of figures that the bench prints
POWER_GATE_RUNS   ?= workload idle halfrate batch64

# Plus-arguments for every run, such as another clock period
POWER_PLUSARGS    ?=
POWER_RTL_RUNS    ?= batch64
POWER_WINDOW_workload := workload_from_ns workload_to_ns
POWER_WINDOW_idle     := idle_from_ns idle_to_ns
POWER_WINDOW_halfrate := halfrate_from_ns halfrate_to_ns
POWER_WINDOW_batch64  := quiet64_from_ns quiet64_to_ns

POWER_CELLS       := $(POWER_DIR)/cells

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The kit models its cells under RVT names only, so each flavour gets a copy
# under its own names. The simulator records the nets of the netlist and not
# the pins inside cells, which the power step derives from the nets.
$(POWER_CELLS)/cells.f: $(POWER_KIT_CELLS) tools/power.mk
	@test -n "$(strip $(POWER_KIT_CELLS))" \
	  || { echo "power.mk: no cell models in $(PLATFORM_DIR)/verilog/stdcell" >&2; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for vt in R L SL; do \
	  for model in $(POWER_KIT_CELLS); do \
	    copy=$(abspath $(@D))/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $@; \
	  done; \
	done
	@grep -q 'module SDFHx1_ASAP7_75t_SL ' $(@D)/*SEQ_SLVT* \
	  || { rm -f $@; echo "power.mk: renamed cell models not found" >&2; exit 1; }

# The lists are rewritten only when their content changes, so that naming
# another netlist reruns the runs and an unchanged one does not
define power_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@cat $(POWER_CELLS)/cells.f >> $@.new
	@printf '%s\n' $(abspath $(POWER_BENCH)) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(POWER_DIR)/gate.f: $(POWER_CELLS)/cells.f power-force
	$(call power_list,$(abspath $(POWER_NETLIST) $(POWER_MODELS)))

# RTL runs take the clock gate's kit cell from the same copies
$(POWER_DIR)/rtl.f: $(POWER_CELLS)/cells.f power-force
	@test -n "$(strip $(POWER_RTL_FILES))" || { echo "power.mk: no RTL files" >&2; exit 1; }
	$(call power_list,$(abspath $(POWER_RTL_FILES) $(POWER_MODELS)))

.PHONY: power-force
power-force:

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

power_sim = $(SIM_EXE) sim --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) -nospecify \
            --timescale 1ns/1ps -f $(1) --top $(POWER_BENCH_TOP) --seed $(POWER_SEED) +seed=$(POWER_SEED) \
            +test=$(2) $(POWER_PLUSARGS)

# $(call power_run,LIST,RUN,STEM): the whole run must pass and print its
# window, then a second run records activity from the window's start and
# stops at its end. Times on the command line are in picoseconds.
define power_run
	@rm -f $(3).log $(3).saif $(3).window
	@$(call power_sim,$(1),$(2)) --status $(3).status --status-ended > $(3).log.run 2>&1 \
	  || { tail -n 20 $(3).log.run; echo "power: run $(2) failed" >&2; exit 1; }
	@tail -n 1 $(3).log.run | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(3).log.run; echo "power: run $(2) did not pass" >&2; exit 1; }
	@mv $(3).log.run $(3).log
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "$(word 1,$(POWER_WINDOW_$(2)))" { print $$3 }' $(3).log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$(word 2,$(POWER_WINDOW_$(2)))" { print $$3 }' $(3).log); \
	test -n "$$from" -a -n "$$to" && test "$$to" -gt "$$from" \
	  || { echo "power: run $(2) printed no window ($(POWER_WINDOW_$(2)))" >&2; exit 1; }; \
	$(call power_sim,$(1),$(2)) --activity $(3).saif.part --activity-scope $(POWER_BENCH_TOP).dut \
	  --activity-from $${from}000 -timeout $${to}000 --status $(3).status --status-ended \
	  > $(3).activity.log 2>&1; \
	ended=$$(sed -n 2p $(3).status); \
	case "$$ended" in "timeout "*) ;; *) tail -n 20 $(3).activity.log; \
	  echo "power: activity run $(2) ended with '$$ended' before $${to} ns" >&2; exit 1;; esac; \
	! grep -q -E '^(ERROR|BENCH FAIL)' $(3).activity.log \
	  || { grep -E '^(ERROR|BENCH FAIL)' $(3).activity.log | head; exit 1; }; \
	mv $(3).saif.part $(3).saif; \
	echo "$$from $$to" > $(3).window; \
	echo "power: $(notdir $(3)) window $$from to $$to ns"
endef

# One recipe runs them all, one after another, since each run takes more
# than one core
$(POWER_DIR)/activity.done: $(POWER_DIR)/gate.f $(POWER_DIR)/rtl.f $(POWER_NETLIST) $(POWER_RTL_FILES) \
                            $(POWER_MODELS) $(POWER_BENCH) tools/power.mk
	$(foreach run,$(POWER_GATE_RUNS),$(call power_run,$(POWER_DIR)/gate.f,$(run),$(POWER_DIR)/gate_$(run))$(newline))
	$(foreach run,$(POWER_RTL_RUNS),$(call power_run,$(POWER_DIR)/rtl.f,$(run),$(POWER_DIR)/rtl_$(run))$(newline))
	@touch $@

define newline


endef

.PHONY: power-activity
power-activity: $(POWER_DIR)/activity.done
