# =============================================================================
# scan_capture.mk: scan capture of the layout netlist against the RTL
# =============================================================================

# The kit cell copies and the SRAM model come from scan_shift.mk.

SCAN_CAPTURE_DIR            ?= $(BUILD)/scan_capture
SCAN_CAPTURE_RTL            ?= $(RTL_FILES)
SCAN_CAPTURE_PATTERNS       ?= 16
SCAN_CAPTURE_SEED           ?= 1
SCAN_CAPTURE_TIMEOUT        ?= 1800
SCAN_CAPTURE_SELFTEST_CHAIN ?= 0
SCAN_CAPTURE_SCRIPTS        := scripts/scan_capture
SCAN_CAPTURE_SELFTEST       := $(SCAN_CAPTURE_DIR)/selftest

# The register record of the release's synthesis names the RTL register of
# every flop and the registers that synthesis removed.
SCAN_CAPTURE_REGISTERS      ?= $(SYNTH_REPORTS)/registers.tsv

# A fix plan whose fix_registers list puts spare flops in place of
# registers of the record. It stays empty for a release without one.
SCAN_CAPTURE_ALIASES        ?=
scan_capture_aliases         = $(if $(strip $(1)),--aliases $(1))

# The record of the synthesis whose cells a metal-only layout keeps, for
# flops whose register the release's own synthesis removed
SCAN_CAPTURE_BASE_REGISTERS ?=

# -----------------------------------------------------------------------------
# Capture run
# -----------------------------------------------------------------------------

SCAN_CAPTURE_NETLIST_SOURCES = $(SCAN_CAPTURE_SCRIPTS)/capture_pkg.sv $(SCAN_CAPTURE_SCRIPTS)/netlist_capture_tb.sv
SCAN_CAPTURE_RTL_SOURCES     = $(SCAN_CAPTURE_SCRIPTS)/capture_pkg.sv $(SCAN_CAPTURE_SCRIPTS)/rtl_capture_tb.sv

# $(call scan_capture_run,DIR,CHAINS,NETLIST,ALIAS_OPTION) plans the
# patterns, runs the netlist and then the RTL, and writes DIR/report.txt.
# Its exit code is the verdict. A simulator that exits nonzero or runs out
# of time leaves an ERROR line in its log, which fails the report.
scan_capture_run = \
	mkdir -p $(1) && rm -rf $(1)/*.hex $(1)/*.log $(1)/*.svh $(1)/*.time $(1)/report.txt; \
	if ! python3 $(SCAN_CAPTURE_SCRIPTS)/capture_plan.py --chains $(2) --netlist $(3) \
	       --registers $(SCAN_CAPTURE_REGISTERS) $(4) \
	       $(if $(strip $(SCAN_CAPTURE_BASE_REGISTERS)),--base-registers $(SCAN_CAPTURE_BASE_REGISTERS)) \
	       --patterns $(SCAN_CAPTURE_PATTERNS) --seed $(SCAN_CAPTURE_SEED) --out $(1) > $(1)/plan.txt 2>&1; then \
	  { sed 's/^/ERROR: /' $(1)/plan.txt; echo; echo "SCAN CAPTURE FAIL"; } | tee $(1)/report.txt; exit 1; \
	fi; \
	{ echo "+incdir+$$(realpath $(1))"; \
	  realpath $(SCAN_CAPTURE_NETLIST_SOURCES) $(3) $(SCAN_MODELS) $$(cat $(SCAN_CELLS)/cells.f); } > $(1)/netlist.f; \
	{ echo "+incdir+$$(realpath $(1))"; \
	  realpath $(SCAN_CAPTURE_RTL_SOURCES) $(SCAN_CAPTURE_RTL) $(SCAN_MODELS) $$(cat $(SCAN_CELLS)/cells.f); } > $(1)/rtl.f; \
	/usr/bin/time -v -o $(1)/netlist.time timeout $(SCAN_CAPTURE_TIMEOUT) \
	  $(call simulate,$(1)/netlist.f,netlist_capture_tb,$(SCAN_CAPTURE_SEED),$(1)/netlist.log) \
	  || echo "ERROR: the netlist run exited with code $$?" >> $(1)/netlist.log; \
	/usr/bin/time -v -o $(1)/rtl.time timeout $(SCAN_CAPTURE_TIMEOUT) \
	  $(call simulate,$(1)/rtl.f,rtl_capture_tb,$(SCAN_CAPTURE_SEED),$(1)/rtl.log) \
	  || echo "ERROR: the RTL run exited with code $$?" >> $(1)/rtl.log; \
	python3 $(SCAN_CAPTURE_SCRIPTS)/capture_report.py --dir $(1) --netlist $(3) --chains $(2) \
	  --patterns $(SCAN_CAPTURE_PATTERNS) --seed $(SCAN_CAPTURE_SEED) --report $(1)/report.txt

scan_capture_times = \
	for run in netlist rtl; do \
	  test -f $(1)/$$run.time && echo "$$run run: $$(grep -h -E 'Elapsed|Maximum resident' $(1)/$$run.time | sed 's/^\s*//' | paste -sd ';' | sed 's/;/, /')"; \
	done

scan-capture: $(SCAN_CELLS)/cells.f
	@echo "scan capture of $(LAYOUT_NETLIST) along $(LAYOUT_CHAINS)"
	@$(call scan_capture_run,$(SCAN_CAPTURE_DIR),$(LAYOUT_CHAINS),$(LAYOUT_NETLIST),$(call scan_capture_aliases,$(SCAN_CAPTURE_ALIASES))); \
	  verdict=$$?; $(call scan_capture_times,$(SCAN_CAPTURE_DIR)); exit $$verdict

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Each case breaks one copy of the inputs, and the run must fail on it: a
# chain file with two flops of one chain swapped, and a netlist with the
# functional input of one scan flop tied low. The flop to cut is one whose
# RTL next state is 1 in a pattern of the unbroken run, which comes first.
# With a fix plan, three copies of the plan follow: two spare flops with
# their registers swapped, a spare flop that the netlist lacks and a
# register that the record lacks.
SCAN_CAPTURE_CASES = swapped_flops cut_input $(if $(strip $(SCAN_CAPTURE_ALIASES)),swapped_aliases absent_flop absent_register)

scan-capture-selftest: $(SCAN_CELLS)/cells.f
	@rm -rf $(SCAN_CAPTURE_SELFTEST) && mkdir -p $(addprefix $(SCAN_CAPTURE_SELFTEST)/,$(SCAN_CAPTURE_CASES))
	@$(call scan_capture_run,$(SCAN_CAPTURE_DIR),$(LAYOUT_CHAINS),$(LAYOUT_NETLIST),$(call scan_capture_aliases,$(SCAN_CAPTURE_ALIASES))) > /dev/null; \
	  test -s $(SCAN_CAPTURE_DIR)/rtl_next.hex || { echo "scan-capture-selftest: the unbroken run gave no RTL next state" >&2; exit 1; }
	@python3 $(SCAN_CAPTURE_SCRIPTS)/capture_selftest.py swap --chains $(LAYOUT_CHAINS) \
	  --chain $(SCAN_CAPTURE_SELFTEST_CHAIN) --out $(SCAN_CAPTURE_SELFTEST)/swapped_flops/chains.txt
	@python3 $(SCAN_CAPTURE_SCRIPTS)/capture_selftest.py cut --netlist $(LAYOUT_NETLIST) \
	  --flops $(SCAN_CAPTURE_DIR)/flops.tsv --rtl-next $(SCAN_CAPTURE_DIR)/rtl_next.hex \
	  --out $(SCAN_CAPTURE_SELFTEST)/cut_input/netlist.v
ifneq ($(strip $(SCAN_CAPTURE_ALIASES)),)
	@python3 $(SCAN_CAPTURE_SCRIPTS)/capture_selftest.py aliases --plan $(SCAN_CAPTURE_ALIASES) --case swap \
	  --out $(SCAN_CAPTURE_SELFTEST)/swapped_aliases/plan.tcl
	@python3 $(SCAN_CAPTURE_SCRIPTS)/capture_selftest.py aliases --plan $(SCAN_CAPTURE_ALIASES) --case flop \
	  --out $(SCAN_CAPTURE_SELFTEST)/absent_flop/plan.tcl
	@python3 $(SCAN_CAPTURE_SCRIPTS)/capture_selftest.py aliases --plan $(SCAN_CAPTURE_ALIASES) --case register \
	  --out $(SCAN_CAPTURE_SELFTEST)/absent_register/plan.tcl
endif
	@for case in $(SCAN_CAPTURE_CASES); do \
	  dir=$(SCAN_CAPTURE_SELFTEST)/$$case; \
	  chains=$(LAYOUT_CHAINS); netlist=$(LAYOUT_NETLIST); \
	  aliases="$(call scan_capture_aliases,$(SCAN_CAPTURE_ALIASES))"; \
	  test $$case = swapped_flops && chains=$$dir/chains.txt; \
	  test $$case = cut_input && netlist=$$dir/netlist.v; \
	  test -f $$dir/plan.tcl && aliases="--aliases $$dir/plan.tcl"; \
	  if ($(call scan_capture_run,$$dir,$$chains,$$netlist,$$aliases)) > $$dir/run.txt 2>&1; then \
	    echo "scan-capture-selftest: no failure on $$case" >&2; exit 1; \
	  fi; \
	  tail -n 1 $$dir/report.txt 2>/dev/null | grep -qx 'SCAN CAPTURE FAIL' \
	    || { tail -n 20 $$dir/run.txt; echo "scan-capture-selftest: $$case ended without a verdict" >&2; exit 1; }; \
	  echo "scan-capture-selftest: failed as it must on $$case:"; \
	  grep -E '^(ERROR|  (flop|pattern))' $$dir/report.txt | head -n 4; \
	  grep -E '^Mismatches' $$dir/report.txt | sed 's/^/  /'; \
	done
	@rm -f $(SCAN_CAPTURE_SELFTEST)/cut_input/netlist.v

.PHONY: scan-capture scan-capture-selftest
