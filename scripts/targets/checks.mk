# =============================================================================
# checks.mk: power, clock gating, SLVT and quiet-datapath checks
# =============================================================================

BUILD            ?= build
LAYOUT_NETLIST   ?= $(BUILD)/pnr/final.v
POWER_DIR        ?= $(BUILD)/power
TARGETS_DIR      ?= $(BUILD)/targets

POWER_NETLIST    ?= $(LAYOUT_NETLIST)
CHECK_NETLIST    ?= $(POWER_NETLIST)
POWER_DEF        ?= $(BUILD)/pnr/final.def
POWER_SPEF       ?= $(POWER_DIR)/final.spef
POWER_SDC        ?= constraints/func.sdc
POWER_SAIF_SCOPE ?= fft_engine_tb/dut
POWER_RUNS       := workload idle halfrate
POWER_CLOCK_SDC  ?= constraints/clocks_func.sdc
POWER_PERIOD_PS  ?= $(shell sed -n 's/^create_clock  *-name  *clk  *-period  *\([0-9.]*\).*/\1/p' $(POWER_CLOCK_SDC))
POWER_THREADS    ?= 1
EXTRACT_THREADS  ?= 1
OPENROAD         ?= openroad
STA              ?= sta
PYTHON           ?= python3

TARGET_SCRIPTS   := scripts/targets
POWER_SCRIPTS    := scripts/power

.PHONY: power-check gated-check slvt-check quiet-check target-checks \
        power-check-selftest gated-check-selftest slvt-check-selftest quiet-check-selftest target-selftests

# $(call report_check,NAME,SCRIPT AND ARGUMENTS): run a check, keep its log
# and pass on its exit code
define report_check
	@mkdir -p $(TARGETS_DIR)
	@$(PYTHON) $(2) > $(TARGETS_DIR)/$(1).log 2>&1; status=$$?; cat $(TARGETS_DIR)/$(1).log; exit $$status
endef

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Parasitics of the routed DEF, which holds the same nets as the netlist
$(POWER_SPEF): $(POWER_DEF) $(POWER_SCRIPTS)/extract.tcl
	@mkdir -p $(POWER_DIR)
	@POWER_DEF=$(POWER_DEF) POWER_SPEF=$@ POWER_THREADS=$(EXTRACT_THREADS) \
	  $(OPENROAD) -no_init -exit $(POWER_SCRIPTS)/extract.tcl > $(POWER_DIR)/extract.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/extract.log; exit 1; }
	@test -s $@ || { echo "checks.mk: no parasitics written to $@" >&2; exit 1; }

$(POWER_DIR)/gate_%_pins.saif: $(POWER_DIR)/activity.done $(CHECK_NETLIST) $(POWER_SCRIPTS)/saif_pins.py
	@$(PYTHON) $(POWER_SCRIPTS)/saif_pins.py --netlist $(CHECK_NETLIST) --scope $(POWER_SAIF_SCOPE) \
	  --clock clk --period-ps "$(POWER_PERIOD_PS)" $(POWER_DIR)/gate_$*.saif $@ > $(POWER_DIR)/gate_$*_pins.log \
	  || { cat $(POWER_DIR)/gate_$*_pins.log; exit 1; }

# The three runs are analysed side by side, one thread each
$(POWER_DIR)/reports.done: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/gate_$(run)_pins.saif) $(POWER_SPEF) \
                           $(POWER_SCRIPTS)/power.tcl $(POWER_SDC) $(CHECK_NETLIST)
	@pids=""; for run in $(POWER_RUNS); do \
	  POWER_RUN=$$run POWER_REPORT=$(POWER_DIR)/$$run.power POWER_THREADS=$(POWER_THREADS) \
	  POWER_NETLIST=$(CHECK_NETLIST) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	  POWER_SCOPE=$(POWER_SAIF_SCOPE) POWER_SAIF=$(POWER_DIR)/gate_$${run}_pins.saif \
	  POWER_WINDOW="$$(cat $(POWER_DIR)/gate_$$run.window)" \
	  $(STA) -no_init -no_splash -exit $(POWER_SCRIPTS)/power.tcl > $(POWER_DIR)/power_$$run.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(POWER_RUNS); do \
	  test -s $(POWER_DIR)/$$run.power || { tail -n 20 $(POWER_DIR)/power_$$run.log; status=1; }; \
	done; \
	test $$status -eq 0 && touch $@

power-check: $(POWER_DIR)/reports.done
	$(call report_check,power_check,$(TARGET_SCRIPTS)/power_check.py --workload $(POWER_DIR)/workload.power \
	  --idle $(POWER_DIR)/idle.power --halfrate $(POWER_DIR)/halfrate.power)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

gated-check: $(CHECK_NETLIST)
	$(call report_check,gated_check,$(TARGET_SCRIPTS)/gated_check.py --netlist $(CHECK_NETLIST))

slvt-check: $(CHECK_NETLIST)
	$(call report_check,slvt_check,$(TARGET_SCRIPTS)/slvt_check.py --netlist $(CHECK_NETLIST))

# -----------------------------------------------------------------------------
# Quiet radix-3 and radix-5 datapaths
# -----------------------------------------------------------------------------

quiet-check: $(POWER_DIR)/activity.done $(CHECK_NETLIST)
	$(call report_check,quiet_check,$(TARGET_SCRIPTS)/quiet_check.py --netlist $(CHECK_NETLIST) \
	  --scope $(POWER_SAIF_SCOPE) --saif $(POWER_DIR)/gate_batch64.saif --rtl-saif $(POWER_DIR)/rtl_batch64.saif)

target-checks: power-check gated-check slvt-check quiet-check

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------

# $(call must_fail,NAME,CASE,COMMAND): the check must exit nonzero with a
# FAIL line on a broken input
define must_fail
	@if $(3) > $(TARGETS_DIR)/selftest/$(1)_$(2).log 2>&1; then \
	  echo "selftest: $(1) passed on $(2)"; exit 1; \
	fi; \
	grep -q '^FAIL' $(TARGETS_DIR)/selftest/$(1)_$(2).log \
	  || { tail -n 5 $(TARGETS_DIR)/selftest/$(1)_$(2).log; echo "selftest: $(1) gave no FAIL line on $(2)"; exit 1; }; \
	echo "selftest: $(1) failed as it must on $(2): $$(grep -m 1 '^FAIL' $(TARGETS_DIR)/selftest/$(1)_$(2).log)"
endef

$(TARGETS_DIR)/selftest/truncated.v: $(CHECK_NETLIST)
	@mkdir -p $(@D)
	@head -n $$(( $$(wc -l < $<) / 2 )) $< > $@

slvt-check-selftest: $(CHECK_NETLIST) $(TARGETS_DIR)/selftest/truncated.v
	@sed -e 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(TARGETS_DIR)/selftest/all_slvt.v
	$(call must_fail,slvt,all_slvt,$(PYTHON) $(TARGET_SCRIPTS)/slvt_check.py --netlist $(TARGETS_DIR)/selftest/all_slvt.v)
	$(call must_fail,slvt,truncated,$(PYTHON) $(TARGET_SCRIPTS)/slvt_check.py --netlist $(TARGETS_DIR)/selftest/truncated.v)

# Clock gate outputs left open, so every gated clock is undriven, and every
# gate enable tied high
gated-check-selftest: $(CHECK_NETLIST) $(TARGETS_DIR)/selftest/truncated.v
	@sed -e 's/\.GCLK([^)]*)/.GCLK()/' $(CHECK_NETLIST) > $(TARGETS_DIR)/selftest/open_gates.v
	@sed -e 's/\.ENA([^)]*)/.ENA(selftest_high)/' \
	  -e 's/^endmodule/ TIEHIx1_ASAP7_75t_L selftest_tie (.H(selftest_high));\nendmodule/' \
	  $(CHECK_NETLIST) > $(TARGETS_DIR)/selftest/tied_gates.v
	$(call must_fail,gated,open_gates,$(PYTHON) $(TARGET_SCRIPTS)/gated_check.py --netlist $(TARGETS_DIR)/selftest/open_gates.v)
	$(call must_fail,gated,tied_gates,$(PYTHON) $(TARGET_SCRIPTS)/gated_check.py --netlist $(TARGETS_DIR)/selftest/tied_gates.v)
	$(call must_fail,gated,truncated,$(PYTHON) $(TARGET_SCRIPTS)/gated_check.py --netlist $(TARGETS_DIR)/selftest/truncated.v)

# Full load given as the idle run, and a table that lost its clock row
power-check-selftest: $(POWER_DIR)/reports.done
	@mkdir -p $(TARGETS_DIR)/selftest
	@sed -e 's/^run .*/run          idle/' $(POWER_DIR)/workload.power > $(TARGETS_DIR)/selftest/busy_idle.power
	@sed -e '/^Clock /d' $(POWER_DIR)/idle.power > $(TARGETS_DIR)/selftest/no_clock.power
	$(call must_fail,power,busy_idle,$(PYTHON) $(TARGET_SCRIPTS)/power_check.py \
	  --workload $(POWER_DIR)/workload.power --idle $(TARGETS_DIR)/selftest/busy_idle.power \
	  --halfrate $(POWER_DIR)/halfrate.power)
	$(call must_fail,power,no_clock,$(PYTHON) $(TARGET_SCRIPTS)/power_check.py \
	  --workload $(POWER_DIR)/workload.power --idle $(TARGETS_DIR)/selftest/no_clock.power \
	  --halfrate $(POWER_DIR)/halfrate.power)

# The 60-point workload, where both datapaths work, in place of the 64-point
# window, and an activity file cut short
quiet-check-selftest: $(POWER_DIR)/activity.done $(CHECK_NETLIST)
	@mkdir -p $(TARGETS_DIR)/selftest
	@head -n $$(( $$(wc -l < $(POWER_DIR)/gate_batch64.saif) / 2 )) $(POWER_DIR)/gate_batch64.saif \
	  > $(TARGETS_DIR)/selftest/cut.saif
	$(call must_fail,quiet,workload60,$(PYTHON) $(TARGET_SCRIPTS)/quiet_check.py --netlist $(CHECK_NETLIST) \
	  --scope $(POWER_SAIF_SCOPE) --saif $(POWER_DIR)/gate_workload.saif)
	$(call must_fail,quiet,cut,$(PYTHON) $(TARGET_SCRIPTS)/quiet_check.py --netlist $(CHECK_NETLIST) \
	  --scope $(POWER_SAIF_SCOPE) --saif $(TARGETS_DIR)/selftest/cut.saif)

target-selftests: power-check-selftest gated-check-selftest slvt-check-selftest quiet-check-selftest
