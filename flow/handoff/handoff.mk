# =============================================================================
# handoff.mk: hand-off views of the routed block and their checks
# =============================================================================

HANDOFF_PNR     ?= $(BUILD)/pnr
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TOP     ?= fft_engine
HANDOFF_PYTHON  ?= python3
VIEWS_DIR       ?= views

HANDOFF_STAGE   ?= 11_eco
HANDOFF_DB      := $(HANDOFF_PNR)/$(HANDOFF_STAGE).odb
HANDOFF_CHECK   := $(HANDOFF_DIR)/check
HANDOFF_SELF    := $(HANDOFF_DIR)/selftest
HANDOFF_FLOW    := flow/handoff/setup.tcl flow/common.tcl flow/settings.tcl
HANDOFF_CORNERS := ss ff
HANDOFF_MODES   := func shift

corner_of_ss    := slow
corner_of_ff    := fast
sdc_of_func     := $(SDC_FUNC)
sdc_of_shift    := $(SDC_SHIFT)

H := $(HANDOFF_DIR)/$(HANDOFF_TOP)

HANDOFF_VIEWS := $(H).gds $(H).lef $(H).v $(H)_physical.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(H)_$(corner).lib $(H)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(H)_$(mode).sdc)

.PHONY: handoff handoff-views handoff-check handoff-selftest \
        handoff-check-lef handoff-check-liberty handoff-check-sdc

# $(call handoff_run,LOG,ENVIRONMENT,SCRIPT): one session of the router
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off $(1)"
	@PNR_DIR=$(HANDOFF_PNR) PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE) $(2) \
	  /usr/bin/time -v -o $(HANDOFF_DIR)/logs/$(1).time \
	  $(PNR_EXE) -exit $(3) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
	@grep -h -E "Elapsed|Maximum resident" $(HANDOFF_DIR)/logs/$(1).time | sed 's/^\s*/  /'
endef

# =============================================================================
# Views
# =============================================================================

handoff: $(HANDOFF_VIEWS) handoff-check

# The kit ships no layout of the SRAMs, so they stay empty cells in the GDS
$(H).gds: $(HANDOFF_PNR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(H).lef $(H).v $(H)_physical.v &: $(HANDOFF_DB) flow/handoff/abstract.tcl $(HANDOFF_FLOW)
	$(call handoff_run,abstract,,flow/handoff/abstract.tcl)

$(H)_%.sdc: $(HANDOFF_DB) flow/handoff/sdc.tcl $(HANDOFF_FLOW) $(SDC_FILES)
	$(call handoff_run,sdc_$*,HANDOFF_MODE=$* HANDOFF_SDC=$(sdc_of_$*),flow/handoff/sdc.tcl)

$(H)_%.lib $(H)_%.spef: $(HANDOFF_DB) $(H)_func.sdc flow/handoff/timing_model.tcl $(HANDOFF_FLOW)
	$(call handoff_run,timing_model_$*,HANDOFF_CORNER=$(corner_of_$*) HANDOFF_FUNC_SDC=$(H)_func.sdc,\
	  flow/handoff/timing_model.tcl)

# The committed views are copies of the built ones
handoff-views: $(H).lef $(H)_ss.lib $(H)_ff.lib
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# =============================================================================
# Readback checks
# =============================================================================

# $(call handoff_check,LOG,ENVIRONMENT,SCRIPT): a check in the router, with
# its PASS and FAIL lines kept and printed
define handoff_check
	@mkdir -p $(HANDOFF_CHECK)
	@PNR_DIR=$(HANDOFF_PNR) PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE) CHECK_WORK=$(HANDOFF_CHECK) $(2) \
	  $(PNR_EXE) -exit $(3) > $(HANDOFF_CHECK)/$(1).log 2>&1; status=$$?; \
	  grep -h -E '^(PASS|FAIL)|checks, ' $(HANDOFF_CHECK)/$(1).log | tee $(HANDOFF_CHECK)/$(1).txt; \
	  grep -q -E '^[0-9]+ checks, 0 failed' $(HANDOFF_CHECK)/$(1).txt && exit $$status; exit 1
endef

handoff-check: handoff-check-lef handoff-check-liberty handoff-check-sdc

# Abstract: against the pins, keep-out and metal of the routed database
$(HANDOFF_CHECK)/block_facts.txt: $(HANDOFF_DB) scripts/handoff/block_facts.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@PNR_DIR=$(HANDOFF_PNR) HANDOFF_STAGE=$(HANDOFF_STAGE) CHECK_FACTS=$@ $(PNR_EXE) -exit scripts/handoff/block_facts.tcl \
	  > $(HANDOFF_CHECK)/block_facts.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_CHECK)/block_facts.log; exit 1; }

lef_check = CHECK_LEF=$(1) CHECK_FACTS=$(HANDOFF_CHECK)/block_facts.txt

handoff-check-lef: $(H).lef $(HANDOFF_CHECK)/block_facts.txt scripts/handoff/check_lef.tcl
	$(call handoff_check,lef,$(call lef_check,$(H).lef),scripts/handoff/check_lef.tcl)

# Liberty: port by port against flat timing of the routed block, both under
# the hand-off constraints with zero port delays
$(HANDOFF_CHECK)/compare_flat.sdc $(HANDOFF_CHECK)/compare_model.sdc &: $(H)_func.sdc scripts/handoff/liberty_check.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/handoff/liberty_check.py constraints $< \
	  --flat $(HANDOFF_CHECK)/compare_flat.sdc --model $(HANDOFF_CHECK)/compare_model.sdc

$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF_DB) $(HANDOFF_CHECK)/compare_flat.sdc scripts/handoff/port_slacks.tcl $(HANDOFF_FLOW)
	@PNR_DIR=$(HANDOFF_PNR) PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE) CHECK_ROLE=flat \
	  CHECK_CORNER=$(corner_of_$*) CHECK_SDC=$(HANDOFF_CHECK)/compare_flat.sdc CHECK_OUT=$@ \
	  $(PNR_EXE) -exit scripts/handoff/port_slacks.tcl > $(HANDOFF_CHECK)/flat_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_CHECK)/flat_$*.log; exit 1; }

# $(call liberty_check,VIEW,CORNER,OUTPUT): the view read by the timer in a
# wrapper, then compared; OUTPUT names the files of the run without suffix
liberty_check = \
	CHECK_ROLE=model CHECK_LIBERTY=$(1) CHECK_CELL=$(HANDOFF_TOP) CHECK_WORK=$(dir $(3)) \
	  CHECK_SDC=$(HANDOFF_CHECK)/compare_model.sdc CHECK_OUT=$(3).model \
	  $(PNR_EXE) -exit scripts/handoff/port_slacks.tcl > $(3).model.log 2>&1 \
	  || { echo "FAIL  the timer could not read $(1)"; tail -n 5 $(3).model.log; exit 1; }; \
	$(HANDOFF_PYTHON) scripts/handoff/liberty_check.py compare $(1) --corner $(2) \
	  --sdc $(HANDOFF_CHECK)/compare_flat.sdc --flat $(HANDOFF_CHECK)/flat_$(2).txt \
	  --model $(3).model --report $(3).txt

handoff-check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(H)_$(corner).lib $(HANDOFF_CHECK)/flat_$(corner).txt) \
                       $(HANDOFF_CHECK)/compare_model.sdc scripts/handoff/port_slacks.tcl
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  ( $(call liberty_check,$(H)_$$corner.lib,$$corner,$(HANDOFF_CHECK)/liberty_$$corner) ) || status=1; \
	done; exit $$status

# Constraints: read into the routed database, every port and endpoint
# constrained, and the committed constraints' slack found again
sdc_check = CHECK_SDC=$(1) CHECK_SLACK=$(HANDOFF_DIR)/work/$(HANDOFF_TOP)_$(2)_slack.txt

handoff-check-sdc: $(foreach mode,$(HANDOFF_MODES),$(H)_$(mode).sdc) scripts/handoff/check_sdc.tcl
	$(call handoff_check,sdc_func,$(call sdc_check,$(H)_func.sdc,func),scripts/handoff/check_sdc.tcl)
	$(call handoff_check,sdc_shift,$(call sdc_check,$(H)_shift.sdc,shift),scripts/handoff/check_sdc.tcl)

# =============================================================================
# Self-tests
# =============================================================================

# Each check must fail on a bad copy, with the message that names the fault.
# $(call expect_failure,NAME,COMMAND,MESSAGE)
define expect_failure
	@mkdir -p $(HANDOFF_SELF)
	@if ( $(2) ) > $(HANDOFF_SELF)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a bad copy"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(HANDOFF_SELF)/$(1).log; then \
	  echo "selftest: $(1) failed without the expected message '$(3)'"; tail -n 20 $(HANDOFF_SELF)/$(1).log; exit 1; fi; \
	echo "selftest: $(1) failed as it must: $$(grep -m 1 -E '$(3)' $(HANDOFF_SELF)/$(1).log)"
endef

self_run = PNR_DIR=$(HANDOFF_PNR) PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE) CHECK_WORK=$(HANDOFF_SELF) \
	   $(1) $(PNR_EXE) -exit $(2)

handoff-selftest: $(H).lef $(H)_ss.lib $(H)_ff.lib $(H)_func.sdc $(HANDOFF_CHECK)/block_facts.txt \
                  $(HANDOFF_CHECK)/flat_ss.txt $(HANDOFF_CHECK)/compare_model.sdc
	@rm -rf $(HANDOFF_SELF) && mkdir -p $(HANDOFF_SELF)
	@sed '/^  PIN in_data\[0\]$$/,/^  END in_data\[0\]$$/s/LAYER M4 ;/LAYER M6 ;/' $(H).lef > $(HANDOFF_SELF)/pin_layer.lef
	@sed '/^    LAYER M3 ;$$/a\     RECT  83.058 72.82 108.058 97.82 ;' $(H).lef > $(HANDOFF_SELF)/keepout.lef
	@sed 's/^  SIZE .*/  SIZE 270.000 BY 170.64 ;/' $(H).lef > $(HANDOFF_SELF)/size.lef
	@head -n 300 $(H).lef > $(HANDOFF_SELF)/truncated.lef
	$(call expect_failure,lef_pin_layer,$(call self_run,$(call lef_check,$(HANDOFF_SELF)/pin_layer.lef),scripts/handoff/check_lef.tcl),^FAIL  pins .*in_data\[0\] has M6)
	$(call expect_failure,lef_keepout,$(call self_run,$(call lef_check,$(HANDOFF_SELF)/keepout.lef),scripts/handoff/check_lef.tcl),^FAIL  obstruction_M3 .*keep-out must stay open)
	$(call expect_failure,lef_size,$(call self_run,$(call lef_check,$(HANDOFF_SELF)/size.lef),scripts/handoff/check_lef.tcl),^FAIL  size )
	$(call expect_failure,lef_truncated,$(call self_run,$(call lef_check,$(HANDOFF_SELF)/truncated.lef),scripts/handoff/check_lef.tcl),^FAIL  check could not run)
	@awk '/^    pin\("in_data\[0\]"\) \{$$/ { found = 1 } \
	  found && !done && /related_pin : "clk";/ { sub(/"clk"/, "\"reg_clk\""); done = 1 } { print }' \
	  $(H)_ss.lib > $(HANDOFF_SELF)/wrong_clock_ss.lib
	@sed '/cell_leakage_power/d' $(H)_ss.lib > $(HANDOFF_SELF)/no_leakage_ss.lib
	$(call expect_failure,liberty_corner,$(call liberty_check,$(H)_ff.lib,ss,$(HANDOFF_SELF)/corner_ss),^FAIL  arcs .*beyond tolerance)
	$(call expect_failure,liberty_clock,$(call liberty_check,$(HANDOFF_SELF)/wrong_clock_ss.lib,ss,$(HANDOFF_SELF)/wrong_clock_ss),^FAIL  (coverage|arcs) .*in_data\[0\])
	$(call expect_failure,liberty_leakage,$(call liberty_check,$(HANDOFF_SELF)/no_leakage_ss.lib,ss,$(HANDOFF_SELF)/no_leakage_ss),^FAIL  leakage )
	@sed '/^set_output_delay .*\[get_ports {out_data\[0\]}\]$$/d' $(H)_func.sdc > $(HANDOFF_SELF)/no_delay_func.sdc
	@sed 's/get_ports {in_first}/get_ports {in_frist}/' $(H)_func.sdc > $(HANDOFF_SELF)/misnamed_func.sdc
	@{ echo "source $(SDC_HELPER_DIR)/sdc.tcl"; cat $(H)_func.sdc; } > $(HANDOFF_SELF)/sourced_func.sdc
	$(call expect_failure,sdc_port_delay,$(call self_run,$(call sdc_check,$(HANDOFF_SELF)/no_delay_func.sdc,func),scripts/handoff/check_sdc.tcl),^FAIL  ports .*out_data\[0\] has no output delay)
	$(call expect_failure,sdc_misnamed,$(call self_run,$(call sdc_check,$(HANDOFF_SELF)/misnamed_func.sdc,func),scripts/handoff/check_sdc.tcl),^FAIL  objects_match .*in_frist)
	$(call expect_failure,sdc_sourced,$(call self_run,$(call sdc_check,$(HANDOFF_SELF)/sourced_func.sdc,func),scripts/handoff/check_sdc.tcl),^FAIL  self_contained .*1 commands source)
