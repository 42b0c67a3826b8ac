# =============================================================================
# race.mk: done event against a core reset, on a layout netlist
# =============================================================================

# The kit cell copies and the SRAM model come from scan_shift.mk.

RACE_NETLIST          ?= $(LAYOUT_NETLIST)
RACE_LABEL            ?= $(RACE_NETLIST)
RACE_DIR              ?= $(BUILD)/race
RACE_SEED             ?= 1
RACE_TIMEOUT          ?= 900
RACE_PLUSARGS         ?=
RACE_SCRIPTS          := scripts/race

# Release 1.2 takes the flags of an event in separate flops from the bus,
# so its layout must break the rule.
RACE_SELFTEST_NETLIST ?= $(BUILD)/eco2/pnr/final.v
RACE_SELFTEST_LABEL   ?= 1.2
RACE_SELFTEST_DIR     ?= $(RACE_DIR)/selftest

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# $(call race_run,DIR,NETLIST,LABEL) finds the done bus flops of the
# netlist and runs the bench into DIR/race.log. Its exit code is the
# simulator's, nonzero on a failed trial or a time-out.
race_run = \
	mkdir -p $(1) && rm -f $(1)/plan.* $(1)/race.log $(1)/race.f $(1)/race_nets.svh $(1)/race.time; \
	python3 $(RACE_SCRIPTS)/race_plan.py --netlist $(2) --out $(1) > $(1)/plan.txt 2> $(1)/plan.err \
	  || { sed 's/^/ERROR: /' $(1)/plan.err; exit 1; }; \
	{ echo "+incdir+$$(realpath $(1))"; \
	  realpath $(RACE_SCRIPTS)/race_tb.sv $(2) $(SCAN_MODELS) $$(cat $(SCAN_CELLS)/cells.f); } > $(1)/race.f; \
	/usr/bin/time -v -o $(1)/race.time timeout $(RACE_TIMEOUT) \
	  $(call simulate,$(1)/race.f,race_tb,$(RACE_SEED),$(1)/race.log,+label=$(3) $(RACE_PLUSARGS))

race_summary = \
	sed 's/^/  /' $(1)/plan.txt; \
	grep -E '^(race |edge |\+[0-9]|RULE BROKEN|ERROR|FATAL)' $(1)/race.log 2>/dev/null | sed 's/^/  /'; \
	grep -q '^race .* trials' $(1)/race.log 2>/dev/null || tail -n 10 $(1)/race.log 2>/dev/null; \
	grep -h -E 'Elapsed|Maximum resident' $(1)/race.time 2>/dev/null | sed 's/^\s*/  /'

race-test: $(SCAN_CELLS)/cells.f
	@echo "race test of $(RACE_NETLIST)"
	@$(call race_run,$(RACE_DIR),$(RACE_NETLIST),$(RACE_LABEL)); status=$$?; \
	  $(call race_summary,$(RACE_DIR)); \
	  test $$status -eq 0 && tail -n 1 $(RACE_DIR)/race.log | grep -qx 'RACE PASS' \
	    || { echo "race-test: FAIL" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# The run on 1.2 must end on the rule, with every trial run and no other
# fault of the bench.
race-test-selftest: $(SCAN_CELLS)/cells.f
	@echo "race test of $(RACE_SELFTEST_NETLIST), which must fail"
	@if ($(call race_run,$(RACE_SELFTEST_DIR),$(RACE_SELFTEST_NETLIST),$(RACE_SELFTEST_LABEL))); then \
	  $(call race_summary,$(RACE_SELFTEST_DIR)); \
	  echo "race-test-selftest: no failure on $(RACE_SELFTEST_LABEL)" >&2; exit 1; \
	fi; \
	$(call race_summary,$(RACE_SELFTEST_DIR)); \
	grep -q -E '^race .*: [0-9]+ trials, [1-9][0-9]* broke the rule, 0 other errors$$' $(RACE_SELFTEST_DIR)/race.log \
	  && grep -q '^FATAL.*RACE FAIL$$' $(RACE_SELFTEST_DIR)/race.log \
	  || { echo "race-test-selftest: $(RACE_SELFTEST_LABEL) failed, but not on the rule" >&2; exit 1; }; \
	echo "race-test-selftest: failed as it must on $(RACE_SELFTEST_LABEL)"

.PHONY: race-test race-test-selftest
