# =============================================================================
# reports.mk: power reports by workload and corner
# =============================================================================

# The activity runs come from the simulator's make include and the pin
# activity and parasitics from scripts/targets/checks.mk, so both must be
# included first.

BUILD                ?= build
POWER_DIR            ?= $(BUILD)/power
POWER_NETLIST        ?= $(BUILD)/pnr/final.v
POWER_DEF            ?= $(BUILD)/pnr/final.def
POWER_SPEF           ?= $(POWER_DIR)/final.spef
POWER_SDC            ?= constraints/func.sdc
POWER_SAIF_SCOPE     ?= fft_engine_tb/dut
POWER_REPORT_DIR     ?= $(POWER_DIR)/reports
POWER_REPORT_THREADS ?= 1
POWER_RUN_NAME       ?=
STA                  ?= sta
PYTHON               ?= python3

POWER_SCRIPTS        := scripts/power
POWER_SETTINGS       := flow/settings.tcl

# Every workload at TT, where the ratio checks are made, and full load at the
# slow and fast corners
POWER_CORNER_RUNS_typical := workload idle halfrate
POWER_CORNER_RUNS_slow    := workload
POWER_CORNER_RUNS_fast    := workload
POWER_CORNER_TAG_typical  := tt
POWER_CORNER_TAG_slow     := ss
POWER_CORNER_TAG_fast     := ff
POWER_CORNERS             := typical slow fast

POWER_REPORTS := $(foreach corner,$(POWER_CORNERS),\
                   $(foreach run,$(POWER_CORNER_RUNS_$(corner)),$(POWER_REPORT_DIR)/$(run)_$(POWER_CORNER_TAG_$(corner)).power))
POWER_SUMMARY := $(POWER_REPORT_DIR)/summary.rst

.PHONY: power-reports power-reports-selftest

# $(call power_corner,CORNER,RUNS,ACTIVITY FOLDER,REPORT FOLDER,LOG): one
# timer session
power_corner = POWER_CORNER=$(1) POWER_RUNS="$(2)" POWER_ACTIVITY_DIR=$(3) POWER_REPORT_DIR=$(4) \
  POWER_NETLIST=$(POWER_NETLIST) POWER_LAYOUT=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
  POWER_SCOPE=$(POWER_SAIF_SCOPE) POWER_SETTINGS=$(POWER_SETTINGS) POWER_THREADS=$(POWER_REPORT_THREADS) \
  /usr/bin/time -v -o $(5).time $(STA) -no_init -no_splash -exit $(POWER_SCRIPTS)/corner.tcl > $(5) 2>&1

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The three corners are analysed side by side, one thread each, since the
# power calculation runs on one thread. Old reports are removed first, so that
# a failed session leaves none behind for the summary.
$(POWER_REPORT_DIR)/reports.done: $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC) $(POWER_SETTINGS) \
                                  $(POWER_SCRIPTS)/corner.tcl $(POWER_DIR)/activity.done \
                                  $(foreach run,workload idle halfrate,$(POWER_DIR)/gate_$(run)_pins.saif)
	@mkdir -p $(@D)
	@rm -f $@ $(POWER_REPORTS)
	@sessions=""; \
	$(foreach corner,$(POWER_CORNERS),\
	  $(call power_corner,$(corner),$(POWER_CORNER_RUNS_$(corner)),$(POWER_DIR),$(@D),$(@D)/$(corner).log) & \
	  sessions="$$sessions $(corner):$$!";) \
	status=0; \
	for session in $$sessions; do \
	  corner=$${session%%:*}; \
	  if wait $${session#*:}; then \
	    grep -h '^power:' $(@D)/$$corner.log; \
	    grep -h -E 'Elapsed|Maximum resident' $(@D)/$$corner.log.time | sed "s/^\s*/  $$corner: /"; \
	  else \
	    grep '^FAIL' $(@D)/$$corner.log || tail -n 20 $(@D)/$$corner.log; \
	    echo "power: $$corner session failed" >&2; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && touch $@

$(POWER_SUMMARY): $(POWER_REPORT_DIR)/reports.done $(POWER_SCRIPTS)/summary.py
	@$(PYTHON) $(POWER_SCRIPTS)/summary.py --out $@ $(if $(POWER_RUN_NAME),--run-name $(POWER_RUN_NAME)) \
	  $(POWER_REPORTS) > $(POWER_REPORT_DIR)/summary.log 2>&1; status=$$?; cat $(POWER_REPORT_DIR)/summary.log; \
	  exit $$status

power-reports: $(POWER_SUMMARY)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

POWER_SELFTEST := $(POWER_REPORT_DIR)/selftest

# $(call power_must_fail,CASE,MESSAGE,COMMAND): the command must fail and
# print MESSAGE on a FAIL line
define power_must_fail
	@if $(3) > $(POWER_SELFTEST)/$(1).out 2>&1; then \
	  echo "selftest: power reports passed on $(1)"; exit 1; \
	fi; \
	grep -q '^FAIL .*$(2)' $(POWER_SELFTEST)/$(1).out $(POWER_SELFTEST)/$(1).log 2>/dev/null \
	  || { tail -n 5 $(POWER_SELFTEST)/$(1).out; echo "selftest: power reports gave no '$(2)' on $(1)"; exit 1; }; \
	echo "selftest: power reports failed as they must on $(1):" \
	     "$$(grep -h -m 1 '^FAIL' $(POWER_SELFTEST)/$(1).out $(POWER_SELFTEST)/$(1).log 2>/dev/null | head -n 1)"
endef

# A missing activity file, one cut short, and a report without its hold
# buffer section
power-reports-selftest: $(POWER_SUMMARY)
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)/missing $(POWER_SELFTEST)/cut
	@cp $(POWER_DIR)/gate_idle.window $(POWER_SELFTEST)/missing/
	@cp $(POWER_DIR)/gate_idle.window $(POWER_SELFTEST)/cut/
	@head -c $$(( $$(stat -c %s $(POWER_DIR)/gate_idle_pins.saif) / 2 )) $(POWER_DIR)/gate_idle_pins.saif \
	  > $(POWER_SELFTEST)/cut/gate_idle_pins.saif
	@sed '/^== Hold buffers/,/^$$/d' $(POWER_REPORT_DIR)/idle_tt.power > $(POWER_SELFTEST)/idle_tt.power
	$(call power_must_fail,missing,no activity file,\
	  $(call power_corner,typical,idle,$(POWER_SELFTEST)/missing,$(POWER_SELFTEST),$(POWER_SELFTEST)/missing.log))
	$(call power_must_fail,cut,activity file .* could not be read,\
	  $(call power_corner,typical,idle,$(POWER_SELFTEST)/cut,$(POWER_SELFTEST),$(POWER_SELFTEST)/cut.log))
	$(call power_must_fail,no_hold,no section .Hold buffers.,\
	  $(PYTHON) $(POWER_SCRIPTS)/summary.py --out $(POWER_SELFTEST)/summary.rst \
	  $(filter-out %/idle_tt.power,$(POWER_REPORTS)) $(POWER_SELFTEST)/idle_tt.power)
