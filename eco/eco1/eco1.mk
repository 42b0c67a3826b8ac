# =============================================================================
# eco1.mk: release 1.1 as an ECO on the 1.0 routed database
# =============================================================================

ECO1_DIR       ?= $(BUILD)/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_PNR       := $(ECO1_DIR)/pnr
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/$(SYNTH_TOP).v
ECO1_PATCHES   ?= $(sort $(wildcard eco/eco1/patches/*.patch))
ECO1_SCRIPTS   := eco/eco1
ECO1_BASE      := $(BUILD)/pnr
ECO1_START     := $(ECO1_BASE)/11_eco.odb
ECO1_EDITS     := $(ECO1_DIR)/edits.txt
ECO1_CONFIG    := signoff/fft_engine_eco1.toml

# Units whose RTL the patches change; their register inputs are proved
ECO1_UNITS     := u_reg_port. u_sequencer.

# Sources of 1.0 that the patches may change, and their patched copies
ECO1_TREES     := rtl model tb tests sim tools doc
ECO1_INPUTS    := $(shell find $(ECO1_TREES) -type f 2>/dev/null)
ECO1_RTL       := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1 eco1-sources eco1-synth eco1-route eco1-checks eco1-ci eco1-signoff eco1-model-check \
        eco1-unit-tests eco1-xcheck eco1-equiv eco1-scan-shift eco1-route-check eco1-clock-report eco1-handoff

# =============================================================================
# Patched sources
# =============================================================================

# The copy is made afresh and only files whose content changed are replaced,
# so that stamps downstream see content alone. The list of patches is touched
# last, so that the copy stands up to date until an input changes.
$(ECO1_SRC)/patches.txt: $(foreach file,$(ECO1_INPUTS) $(ECO1_PATCHES),$(call stamp,$(file)))
	@rm -rf $(ECO1_DIR)/src.new && mkdir -p $(ECO1_DIR)/src.new $(ECO1_SRC)
	@tar cf - $(ECO1_TREES) design.json | tar xf - -C $(ECO1_DIR)/src.new
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_DIR)/src.new --no-backup-if-mismatch -r - < $$patch \
	    || { echo "eco1.mk: $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(ECO1_PATCHES) > $(ECO1_DIR)/src.new/patches.txt
	@rsync -rc --delete $(ECO1_DIR)/src.new/ $(ECO1_SRC)/
	@rm -rf $(ECO1_DIR)/src.new
	@touch $@
	@echo "eco1: sources patched with $(notdir $(ECO1_PATCHES))"

$(ECO1_RTL): $(ECO1_SRC)/patches.txt ;

eco1-sources: $(ECO1_SRC)/patches.txt

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

# The recipe of tools.mk runs in a make of its own with the ECO's folder and
# files; it does nothing while its inputs' content stands
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_NETLIST): $(ECO1_SRC)/patches.txt FORCE
	@$(MAKE) --no-print-directory SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)" $@
endif

eco1-synth: $(ECO1_NETLIST)

# =============================================================================
# Layout edits
# =============================================================================

ECO1_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Cell functions for the comparison come from the slow corner's Liberty
ECO1_LIBS := $(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*))

$(ECO1_EDITS): $(call stamp,$(ECO1_NETLIST)) $(call stamp,$(ECO1_BASE)/final.v) \
               $(call stamp,$(ECO1_SCRIPTS)/cone_patch.py)
	@mkdir -p $(@D)
	@$(PYTHON) $(ECO1_SCRIPTS)/cone_patch.py --new $(ECO1_NETLIST) --layout $(ECO1_BASE)/final.v \
	  $(addprefix --lef ,$(ECO1_LEFS)) $(addprefix --liberty ,$(ECO1_LIBS)) --skip-port 'scan_out*' \
	  --hold scan_en=0 --hold test_mode=0 $(addprefix --prove ,$(ECO1_UNITS)) \
	  --edits $@ --report $(ECO1_DIR)/cone_report.txt || { rm -f $@; exit 1; }

# =============================================================================
# Layout stages
# =============================================================================

ECO1_COMMON := $(call stamp,$(ECO1_SCRIPTS)/eco_common.tcl) $(FLOW_COMMON)

define run_eco1_stage
	@mkdir -p $(ECO1_PNR)/logs $(ECO1_PNR)/reports
	@echo "eco1 stage $(1)"
	@PNR_DIR=$(ECO1_PNR) PNR_THREADS=$(PNR_THREADS) PNR_SDC=$(SYNTH_SDC) \
	  ECO_START_DB=$(ECO1_START) ECO_EDITS=$(ECO1_EDITS) ECO_START_CHAINS=$(ECO1_BASE)/scan_chains.txt \
	  /usr/bin/time -v -o $(ECO1_PNR)/logs/$(1).time \
	  $(PNR_EXE) -exit $(ECO1_SCRIPTS)/$(1).tcl > $(ECO1_PNR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO1_PNR)/logs/$(1).log; exit 1; }
	@grep -h "^figures" $(ECO1_PNR)/logs/$(1).log || true
	@grep -h -E "Elapsed|Maximum resident" $(ECO1_PNR)/logs/$(1).time | sed 's/^\s*/  /'
endef

$(ECO1_PNR)/12_cones.odb: $(call stamp,$(ECO1_SCRIPTS)/cones.tcl) $(ECO1_COMMON) \
                          $(call stamp,$(ECO1_EDITS)) $(call stamp,$(ECO1_START)) $(SDC_STAMPS)
	$(call run_eco1_stage,cones)

$(ECO1_PNR)/13_place.odb: $(call stamp,$(ECO1_SCRIPTS)/place.tcl) $(ECO1_COMMON) \
                          $(call stamp,$(ECO1_PNR)/12_cones.odb)
	$(call run_eco1_stage,place)

$(ECO1_PNR)/14_scan.odb: $(call stamp,$(ECO1_SCRIPTS)/scan.tcl) $(ECO1_COMMON) \
                         $(call stamp,$(ECO1_PNR)/13_place.odb) $(call stamp,$(ECO1_BASE)/scan_chains.txt)
	$(call run_eco1_stage,scan)

$(ECO1_PNR)/15_repair.odb: $(call stamp,$(ECO1_SCRIPTS)/repair.tcl) $(ECO1_COMMON) \
                           $(call stamp,$(ECO1_PNR)/14_scan.odb)
	$(call run_eco1_stage,repair)

$(ECO1_PNR)/16_route.odb: $(call stamp,$(ECO1_SCRIPTS)/route.tcl) $(ECO1_COMMON) \
                          $(call stamp,$(ECO1_PNR)/15_repair.odb)
	$(call run_eco1_stage,route)

$(ECO1_PNR)/17_fill.odb: $(call stamp,$(ECO1_SCRIPTS)/fill.tcl) $(ECO1_COMMON) \
                         $(call stamp,$(ECO1_PNR)/16_route.odb)
	$(call run_eco1_stage,fill)

# A make of the checks with PNR_DIR at the ECO's folder has the same rules
# from the Makefile
ifneq ($(PNR_DIR),$(ECO1_PNR))
$(ECO1_PNR)/final.def $(ECO1_PNR)/final.v: $(ECO1_PNR)/17_fill.odb
	@test -s $@ || { echo "$@ is missing; remove $(ECO1_PNR)/17_fill.odb to run the fill stage again"; exit 1; }

$(ECO1_PNR)/final.gds: $(call stamp,$(ECO1_PNR)/final.def) $(call stamp,flow/gds.py)
	$(call stream_gds,$(ECO1_PNR)/final.def,$@)
endif

eco1-route: $(ECO1_PNR)/16_route.odb
eco1: $(ECO1_PNR)/17_fill.odb $(ECO1_PNR)/final.gds

# =============================================================================
# Own checks of the ECO layout
# =============================================================================

# The same checks as for 1.0, each in a make of its own with the ECO's
# layout, netlist, chains and sources
# A sub-make never changes RTL_FILES or SYNTH_DIR, because its targets
# reach back through the ECO stages into the 1.0 flow and its synthesis
ECO1_LAYOUT := PNR_DIR=$(ECO1_PNR) ROUTED_STAGE=17_fill \
               LAYOUT_NETLIST=$(ECO1_PNR)/final.v LAYOUT_CHAINS=$(ECO1_PNR)/scan_chains.txt \
               CHECK_CHAINS=$(ECO1_PNR)/scan_chains.txt

eco1-equiv: eco1
	@$(MAKE) --no-print-directory $(ECO1_LAYOUT) EQUIV_RTL_FILES="$(ECO1_RTL)" \
	  SYNTH_STAGES=$(ECO1_SYNTH_DIR)/stages EQUIV_DIR=$(ECO1_DIR)/equiv equiv

eco1-scan-shift: eco1
	@$(MAKE) --no-print-directory $(ECO1_LAYOUT) SCAN_DIR=$(ECO1_DIR)/scan scan-shift

eco1-route-check: eco1
	@$(MAKE) --no-print-directory $(ECO1_LAYOUT) check-floorplan-routed route-check

eco1-clock-report: eco1
	@$(MAKE) --no-print-directory $(ECO1_LAYOUT) clock-report

eco1-handoff: eco1
	@$(MAKE) --no-print-directory HANDOFF_PNR=$(ECO1_PNR) HANDOFF_STAGE=17_fill \
	  HANDOFF_DIR=$(ECO1_DIR)/handoff VIEWS_DIR=views/eco1 handoff handoff-selftest

# Model, unit tests and the four-state reset run on the patched sources
eco1-model-check: eco1-sources
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py && $(PYTHON) model/check_bank_map.py \
	  && $(PYTHON) model/gen_cases.py --check

eco1-unit-tests: eco1-sources
	cd $(ECO1_SRC) && $(PYTHON) tests/unit/lane/run_lane_test.py
	$(MAKE) -C $(ECO1_SRC)/tests/unit/reg_port test
	cd $(ECO1_SRC) && $(PYTHON) tests/unit/core/run_core_tests.py

eco1-xcheck: eco1-sources
	$(MAKE) -f scripts/xcheck/Makefile xcheck RTL_DIR=$(abspath $(ECO1_SRC)/rtl) \
	  BUILD=$(abspath $(ECO1_DIR)) CASES=$(abspath $(ECO1_SRC)/tests/cases)

eco1-checks: eco1-route-check eco1-equiv eco1-scan-shift

# The ECO in CI: its lock, design and bench, the layout through detailed
# routing and fill with its router and floorplan checks, the equivalence of
# its netlist and the scan shift
eco1-ci: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO1_DIR)/signoff/function
	$(MAKE) eco1-checks

# Power, gating, SLVT and quiet-datapath targets on the ECO layout, with
# the patched bench
eco1-targets: eco1
	@$(MAKE) --no-print-directory $(ECO1_LAYOUT) POWER_DEF=$(ECO1_PNR)/final.def \
	  POWER_BENCH=$(ECO1_SRC)/tb/fft_engine_tb.sv POWER_RTL_FILES="$(ECO1_RTL)" \
	  POWER_DIR=$(ECO1_DIR)/power TARGETS_DIR=$(ECO1_DIR)/targets target-checks target-selftests

# Everything of the ECO at sign-off: its own checks, the views, the sign-off
# command on the ECO configuration
eco1-signoff: eco1-ci eco1-model-check eco1-unit-tests eco1-xcheck eco1-clock-report eco1-targets eco1-lef-pins
	@$(MAKE) --no-print-directory $(ECO1_LAYOUT) hold-buffers lockup-report
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The 1.1 abstract keeps every pin of 1.0, and the readback must fail on a
# copy with one pin moved
eco1-lef-pins: eco1-handoff
	$(PYTHON) scripts/handoff/compare_lef_pins.py $(VIEWS_DIR)/fft_engine.lef $(ECO1_DIR)/handoff/fft_engine.lef
	@sed '0,/^\( *RECT \+\)\([0-9.]\+\) /s//\1999 /' $(ECO1_DIR)/handoff/fft_engine.lef > $(ECO1_DIR)/handoff/moved_pin.lef
	@if $(PYTHON) scripts/handoff/compare_lef_pins.py $(VIEWS_DIR)/fft_engine.lef $(ECO1_DIR)/handoff/moved_pin.lef \
	    > $(ECO1_DIR)/handoff/moved_pin.log; then \
	  echo "eco1-lef-pins: the readback passed a moved pin"; exit 1; fi
	@echo "eco1-lef-pins: failed as it must on a moved pin: $$(head -n 1 $(ECO1_DIR)/handoff/moved_pin.log)"

# Worst paths into the new and rebuilt registers, as excerpts for the record
eco1-paths: eco1
	@PNR_DIR=$(ECO1_PNR) PNR_THREADS=$(PNR_THREADS) PNR_SDC=$(SYNTH_SDC) ECO_STAGE=17_fill \
	  ECO_REPORT=$(ECO1_DIR)/cone_report.txt $(PNR_EXE) -exit scripts/records/eco_paths.tcl \
	  > $(ECO1_PNR)/reports/eco_paths.txt 2>&1 || { tail -n 20 $(ECO1_PNR)/reports/eco_paths.txt; exit 1; }
	@sed -n '/^# [0-9]* data pins/,$$p' $(ECO1_PNR)/reports/eco_paths.txt | grep -v '^\[' 

# Scan capture of the 1.1 netlist against the patched RTL
.PHONY: eco1-scan-capture
eco1-scan-capture: eco1
	@$(MAKE) --no-print-directory $(ECO1_LAYOUT) SCAN_CAPTURE_DIR=$(ECO1_DIR)/scan_capture \
	  SCAN_CAPTURE_RTL="$(ECO1_RTL)" SCAN_CAPTURE_REGISTERS=$(ECO1_SYNTH_DIR)/reports/registers.tsv \
	  scan-capture scan-capture-selftest
