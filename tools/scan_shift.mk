# =============================================================================
# scan_shift.mk: scan shift simulation of the layout netlist
# =============================================================================

include tools/simulate.mk

SCAN_DIR            ?= $(BUILD)/scan
SCAN_SEED           ?= 1
SCAN_BENCH          ?= scripts/scan_shift/scan_shift_tb.sv
SCAN_PLAN           ?= scripts/scan_shift/scan_plan.tcl
SCAN_MODELS         ?= sim/fakeram_256x64.v
SCAN_KIT_CELLS      ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_SELFTEST_CHAIN ?= 5

SCAN_CELLS          := $(SCAN_DIR)/cells
SCAN_SELFTEST       := $(SCAN_DIR)/selftest

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The kit models its cells under RVT names only, so each flavour gets a copy
# under its own names. Flop and latch outputs get a delay of 50 ps, so that a
# flop that sees its clock a few zero-delay steps late through the tree still
# captures its neighbour's old value.
$(SCAN_CELLS)/cells.f: $(SCAN_KIT_CELLS) tools/scan_shift.mk
	@test -n "$(strip $(SCAN_KIT_CELLS))" \
	  || { echo "scan_shift.mk: no cell models in $(PLATFORM_DIR)/verilog/stdcell" >&2; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for vt in R L SL; do \
	  for model in $(SCAN_KIT_CELLS); do \
	    copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /' $$model > $$copy; \
	    echo $$copy >> $@; \
	  done; \
	done
	@grep -q 'buf #(0.05) (QN, ' $(@D)/*SEQ_LVT* \
	  || { rm -f $@; echo "scan_shift.mk: no flop output found to delay" >&2; exit 1; }

$(SCAN_DIR)/scan_shift.f: $(LAYOUT_CHAINS) $(SCAN_PLAN) $(SCAN_BENCH) $(LAYOUT_NETLIST) $(SCAN_MODELS) \
                          $(SCAN_CELLS)/cells.f
	@tclsh $(SCAN_PLAN) $(LAYOUT_CHAINS) $@ $(SCAN_BENCH) $(LAYOUT_NETLIST) $(SCAN_MODELS) \
	  $$(cat $(SCAN_CELLS)/cells.f) > $(SCAN_DIR)/plan.txt || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Shift
# -----------------------------------------------------------------------------

# The run passes on exit code 0 with SCAN SHIFT PASS as its last line.
$(SCAN_DIR)/scan_shift.log: $(SCAN_DIR)/scan_shift.f tools/simulate.mk
	@rm -f $@
	@echo "scan shift of $(LAYOUT_NETLIST) along $(LAYOUT_CHAINS)"
	@/usr/bin/time -v -o $(SCAN_DIR)/scan_shift.time $(call simulate,$<,scan_shift_tb,$(SCAN_SEED),$@.run) \
	  || { grep -E '^(ERROR|  cycle)' $@.run | head -n 40; grep -E '^FATAL' $@.run; echo "scan-shift: FAIL" >&2; exit 1; }
	@tail -n 1 $@.run | grep -qx 'SCAN SHIFT PASS' \
	  || { tail -n 20 $@.run; echo "scan-shift: FAIL" >&2; exit 1; }
	@mv $@.run $@
	@grep -E '^(chain|SCAN)' $@
	@grep -h -E 'Elapsed|Maximum resident' $(SCAN_DIR)/scan_shift.time | sed 's/^\s*/  /'

# Each case breaks one copy of the inputs, and the run must fail on it: a
# chain file that lists one flop fewer in one chain, and a netlist with the
# scan input of one flop left open.
scan-shift-selftest: $(SCAN_DIR)/scan_shift.f
	@rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)
	@awk -v chain=$(SCAN_SELFTEST_CHAIN) \
	  '$$1 == "chain" { current = $$2; if (current == chain) $$5 = $$5 - 1 } \
	   current == chain && $$1 == "flop" && !dropped { dropped = 1; next } { print }' \
	  $(LAYOUT_CHAINS) > $(SCAN_SELFTEST)/short_chain.txt
	@sed '0,/\.SI([^()]*)/s//.SI()/' $(LAYOUT_NETLIST) > $(SCAN_SELFTEST)/open_scan_input.v
	@echo "scan input left open: $$(diff $(LAYOUT_NETLIST) $(SCAN_SELFTEST)/open_scan_input.v | grep '^<' | cut -c3-)"
	@tclsh $(SCAN_PLAN) $(SCAN_SELFTEST)/short_chain.txt $(SCAN_SELFTEST)/short_chain.f $(SCAN_BENCH) \
	  $(LAYOUT_NETLIST) $(SCAN_MODELS) $$(cat $(SCAN_CELLS)/cells.f) > /dev/null
	@tclsh $(SCAN_PLAN) $(LAYOUT_CHAINS) $(SCAN_SELFTEST)/open_scan_input.f $(SCAN_BENCH) \
	  $(SCAN_SELFTEST)/open_scan_input.v $(SCAN_MODELS) $$(cat $(SCAN_CELLS)/cells.f) > /dev/null
	@for case in short_chain open_scan_input; do \
	  if $(call simulate,$(SCAN_SELFTEST)/$$case.f,scan_shift_tb,$(SCAN_SEED),$(SCAN_SELFTEST)/$$case.log); then \
	    echo "scan-shift-selftest: no failure on $$case" >&2; exit 1; \
	  fi; \
	  grep -q '^FATAL.*SCAN SHIFT FAIL' $(SCAN_SELFTEST)/$$case.log \
	    || { tail -n 20 $(SCAN_SELFTEST)/$$case.log; exit 1; }; \
	  echo "scan-shift-selftest: failed as it must on $$case:"; \
	  grep -E '^ERROR' $(SCAN_SELFTEST)/$$case.log | sed 's/^ERROR: [^ ]* /  /'; \
	done

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(SCAN_DIR)/scan_shift.log
