# =============================================================================
# g15.mk: the 1.5 GHz grade, a new layout of the 1.3 engine
# =============================================================================

# The grade builds the released flow's stages in a build folder of its own,
# with its own constraints and the settings that differ (g15/flow), through a
# make of its own. G15 is set in that make alone.

G15_DIR      ?= $(BUILD)/g15
G15_PNR      := $(G15_DIR)/pnr
G15_SYNTH    := $(G15_DIR)/synth
G15_NETLIST  := $(G15_SYNTH)/$(SYNTH_TOP).v
G15_SDC_DIR  := g15/constraints
G15_CONFIG   := signoff/fft_engine_g15.toml

# Constraint files that the grade's modes read, its own and the released
# engine's shared ones
G15_SDC_FILES := $(wildcard $(G15_SDC_DIR)/*.sdc) \
                 $(foreach file,clocks_shift derate boundary stream reg_port scan,constraints/$(file).sdc)

G15_VARS = G15=1 BUILD=$(G15_DIR) RTL_FILES="$(ECO3_RTL)" SYNTH_EFFORT=high \
           SDC_FUNC=$(G15_SDC_DIR)/func.sdc SDC_SHIFT=$(G15_SDC_DIR)/shift.sdc \
           SDC_FLOW=$(G15_SDC_DIR)/flow.sdc SDC_FILES="$(G15_SDC_FILES)" \
           PNR_EXE=g15/flow/run_stage.sh GRADE_LAYOUT_EXE="$(PNR_EXE)" \
           FLOW_COMMON='$$(call stamp,flow/common.tcl) $$(call stamp,flow/settings.tcl) $$(call stamp,g15/flow/settings.tcl) $$(call stamp,g15/flow/stage.tcl)'

G15_MAKE = $(MAKE) --no-print-directory $(G15_VARS)

# The released checks run in the grade's make, on the grade's build folder.
# The bench, RTL and clocks for power are the grade's; the SRAM setup bound
# follows the grade's period (specification, section 17).
G15_CHECKS = POWER_BENCH=$(ECO3_SRC)/tb/fft_engine_tb.sv POWER_RTL_FILES="$(ECO3_RTL)" \
             POWER_SDC=$(G15_SDC_DIR)/func.sdc POWER_CLOCK_SDC=$(G15_SDC_DIR)/clocks_func.sdc \
             POWER_PLUSARGS=+period_ns=0.6666 SRAM_OFFSET_SS_MAX=454 VIEWS_DIR=views/g15

# The grade's abstract against 1.3's: every pin on its edge and layer, in
# its order, and the two sizes, since the grade's outline is larger
G15_LEF_PINS_ARGS := --order

# The floorplan check of the grade's routed layout with its spare plan
G15_SPARES := CHECK_SPARES=$(G15_PNR)/spare_plan.tcl

# The grade's RTL is 1.3's, patched in the 1.3 build folder
.PHONY: g15-sources
g15-sources: eco3-sources

# =============================================================================
# Targets of a layout on the grade
# =============================================================================

# Each layout built on the grade (the grade itself, and its revisions) gets
# these targets under its own prefix ($(1)), from the variables of the same
# stem ($(2)_VARS, _DIR, _CONFIG, _CHECKS, _SPARES, _LEF_PINS_ARGS, and
# _HOLD and _SIGNOFF_CHECKS where it has more to check).
define grade_targets

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-spares $(1)-global-route $(1)-route $(1)-eco \
        $(1)-figures

$(1)-synth: g15-sources
	+$$($(2)_MAKE) synth

$(1)-floorplan: $(1)-synth
	+$$($(2)_MAKE) floorplan

$(1)-place: $(1)-synth
	+$$($(2)_MAKE) place pictures

$(1)-cts: $(1)-synth
	+$$($(2)_MAKE) cts

$(1)-spares: $(1)-synth
	+$$($(2)_MAKE) $$($(2)_PNR)/8_spares.odb

$(1)-global-route: $(1)-synth
	+$$($(2)_MAKE) global-route

$(1)-route: $(1)-synth
	+$$($(2)_MAKE) route

$(1)-eco: $(1)-synth
	+$$($(2)_MAKE) eco

$(1)-figures:
	@$$($(2)_MAKE) figures

.PHONY: $(1) $(1)-layout $(1)-final $(1)-checks $(1)-equiv $(1)-scan-shift $(1)-route-check $(1)-early \
        $(1)-clock-report $(1)-sram-clock-offset $(1)-hold-buffers $(1)-hold-setup $(1)-hold-causes $(1)-targets \
        $(1)-power-reports $(1)-handoff $(1)-lef-pins $(1)-scan-capture $(1)-race-test $(1)-function $(1)-ci \
        $(1)-signoff

# The routed layout and its GDS; $(1)-final adds the routed floorplan and
# clock checks
$(1)-layout: $(1)-synth
	+$$($(2)_MAKE) eco gds

$(1)-final: $(1)-layout
	+$$($(2)_MAKE) $$($(2)_SPARES) final

$(1): $(1)-final

$(1)-equiv: $(1)-layout
	+$$($(2)_MAKE) equiv

$(1)-scan-shift: $(1)-layout
	+$$($(2)_MAKE) scan-shift

$(1)-route-check: $(1)-layout
	+$$($(2)_MAKE) check-floorplan check-floorplan-selftest route-check route-check-selftest
	+$$($(2)_MAKE) $$($(2)_SPARES) check-floorplan-routed

$(1)-early: $(1)-place
	+$$($(2)_MAKE) SIGNOFF_CONFIG=$$($(2)_CONFIG) early

$(1)-clock-report: $(1)-layout
	+$$($(2)_MAKE) clock-report clock-report-selftest lockup-report

$(1)-sram-clock-offset: $(1)-layout
	+$$($(2)_MAKE) $$($(2)_CHECKS) sram-clock-offset sram-clock-offset-selftest

$(1)-hold-buffers: $(1)-layout
	+$$($(2)_MAKE) $$($(2)_HOLD) hold-buffers

$(1)-hold-setup: $(1)-layout
	+$$($(2)_MAKE) hold-setup hold-setup-selftest

$(1)-hold-causes: $(1)-layout
	+$$($(2)_MAKE) hold-causes

$(1)-targets: $(1)-layout
	+$$($(2)_MAKE) $$($(2)_CHECKS) target-checks target-selftests

$(1)-power-reports: $(1)-layout
	+$$($(2)_MAKE) $$($(2)_CHECKS) power-reports power-reports-selftest

$(1)-handoff: $(1)-layout
	+$$($(2)_MAKE) $$($(2)_CHECKS) handoff handoff-selftest

# The abstract's readback against 1.3's, which must fail on a moved pin
$(1)-lef-pins: $(1)-handoff
	$$(PYTHON) scripts/handoff/compare_lef_pins.py $$($(2)_LEF_PINS_ARGS) views/eco3/fft_engine.lef $$($(2)_DIR)/handoff/fft_engine.lef
	@sed '0,/^\( *RECT \+\)\([0-9.]\+\) /s//\1999 /' $$($(2)_DIR)/handoff/fft_engine.lef > $$($(2)_DIR)/handoff/moved_pin.lef
	@if $$(PYTHON) scripts/handoff/compare_lef_pins.py $$($(2)_LEF_PINS_ARGS) views/eco3/fft_engine.lef $$($(2)_DIR)/handoff/moved_pin.lef \
	    > $$($(2)_DIR)/handoff/moved_pin.log; then \
	  echo "$(1)-lef-pins: the readback passed a moved pin"; exit 1; fi
	@echo "$(1)-lef-pins: failed as it must on a moved pin: $$$$(head -n 1 $$($(2)_DIR)/handoff/moved_pin.log)"

$(1)-scan-capture: $(1)-layout
	+$$($(2)_MAKE) scan-capture

$(1)-race-test: $(1)-layout
	+$$($(2)_MAKE) race-test RACE_LABEL=$(1) RACE_PLUSARGS=+core_period_ns=0.6666

# Lock, design and bench; then the flow through routing and the final stage
# with the router and floorplan checks, the early sign-off of the placed
# database and the equivalence of the last netlist, and the checks that a
# layout adds ($(2)_CI_CHECKS)
$(1)-function: g15-sources
	signoff run $$($(2)_CONFIG) --only lock,design,bench -j $$(SIGNOFF_JOBS) --out $$($(2)_DIR)/signoff/function

$(1)-ci: $(1)-function
	$$(MAKE) $(1)-route-check $(1)-early $(1)-equiv $$($(2)_CI_CHECKS)

# Sign-off's frozen table starts from the 1.3 layout, so it is built first
$(1)-signoff: eco3 $(1)-ci $(1)-final $(1)-check-spares-selftest $(1)-scan-shift $(1)-clock-report \
              $(1)-sram-clock-offset $(1)-hold-buffers $(1)-hold-setup $(1)-targets $(1)-power-reports \
              $(1)-lef-pins $(1)-scan-capture $(1)-race-test $$($(2)_SIGNOFF_CHECKS)
	signoff run $$($(2)_CONFIG) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS)

.PHONY: $(1)-check-spares $(1)-check-spares-selftest

$(1)-check-spares: $(1)-synth
	+$$($(2)_MAKE) $$($(2)_SPARES) check-floorplan-routed

$(1)-check-spares-selftest: $(1)-synth
	+$$($(2)_MAKE) $$($(2)_SPARES) spare-plan-selftest $$($(2)_PNR)/spare_selftest.def
	+$$($(2)_MAKE) $$($(2)_SPARES) ROUTED_DEF=$$($(2)_PNR)/spare_selftest.def check-spares-selftest

endef

$(eval $(call grade_targets,g15,G15))

# =============================================================================
# Stages of the grade's own, in the grade's make
# =============================================================================

ifdef G15
export GRADE_LAYOUT_EXE

# A stage script of the grade's own, logged as the released stages are
define run_stage_script
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "layout stage $(1) (grade)"
	@PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) PNR_SDC=$(SYNTH_SDC) \
	  /usr/bin/time -v -o $(PNR_DIR)/logs/$(1).time \
	  $(PNR_EXE) -exit $(2) > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^figures" $(PNR_DIR)/logs/$(1).log || true
	@grep -h -E "Elapsed|Maximum resident" $(PNR_DIR)/logs/$(1).time | sed 's/^\s*/  /'
endef

# Drivers of the SRAM clock taps sized up after the clock tree
$(PNR_DIR)/8_taps.odb: $(call stamp,g15/flow/sram_taps.tcl) $(FLOW_COMMON) \
                       $(call stamp,$(PNR_DIR)/8_cts.odb)
	$(call run_stage_script,sram_taps,g15/flow/sram_taps.tcl)

# Spare cells placed next; global route reads their database
$(PNR_DIR)/8_spares.odb: $(call stamp,g15/flow/spares.tcl) $(FLOW_COMMON) \
                         $(call stamp,$(PNR_DIR)/8_taps.odb)
	$(call run_stage_script,spares,g15/flow/spares.tcl)

$(PNR_DIR)/9_global_route.odb: $(call stamp,$(PNR_DIR)/8_spares.odb)

# The spare plan follows the grade's own clock tree placement; SPARE_REFIT,
# where a layout on the grade sets it, moves its clusters further. It must keep
# the cluster counts of the specification's section 15, and its reach bounds
# may be no wider than the specification's, because the floorplan check
# takes the bounds from the plan.
SPARE_PLAN        := $(PNR_DIR)/spare_plan.tcl
SPARE_PLAN_LIMITS := control 16 datapath 33 reach_control 21 reach_all 26

# Cluster counts and reach bounds of a plan, one line each
define check_spare_plan
awk -v limits="$(SPARE_PLAN_LIMITS)" ' \
  $$1 == "set" && $$2 == "spare_clusters" { inside = 1; next } \
  inside && $$1 == "}" { inside = 0; next } \
  inside { found[$$2]++ } \
  $$1 == "set" && $$2 ~ /^spare_reach_/ { found[substr($$2, 7)] = $$3 } \
  END { \
    words = split(limits, word, " "); \
    for (i = 1; i < words; i += 2) { \
      name = word[i]; limit = word[i + 1]; reach = name ~ /^reach_/; \
      ok = reach ? (name in found && found[name] <= limit) : found[name] == limit; \
      printf "%s  spare plan %-14s %s %s, specification %s\n", ok ? "PASS" : "FAIL", name, \
        name in found ? found[name] : "none", reach ? "um" : "clusters", limit; \
      failed += !ok; \
    } \
    exit (failed > 0); \
  }' $(1)
endef

$(SPARE_PLAN): $(call stamp,eco/eco2/spare_plan.py) $(call stamp,g15/flow/spare_fit.py) \
               $(call stamp,$(PNR_DIR)/8_taps.odb)
	@mkdir -p $(PNR_DIR)/logs
	@echo "spare plan (grade)"
	@$(PYTHON) g15/flow/spare_fit.py --def $(PNR_DIR)/8_taps.def --output $@ > $(PNR_DIR)/logs/spare_plan.log
	$(if $(SPARE_REFIT),@$(PYTHON) $(SPARE_REFIT) --def $(PNR_DIR)/8_taps.def --plan $@ >> $(PNR_DIR)/logs/spare_plan.log)
	@sed 's/^/  /' $(PNR_DIR)/logs/spare_plan.log
	@$(call check_spare_plan,$@)

$(PNR_DIR)/8_spares.odb: $(call stamp,$(SPARE_PLAN))
endif

# =============================================================================
# Spare plan self-test, in the grade's make
# =============================================================================

ifdef G15
.PHONY: spare-plan-selftest

# The released plan passes the plan check, and a copy of it one control
# cluster short, with the control reach 1 um wider than the specification's,
# fails both items
SPARE_PLAN_SELFTEST := $(PNR_DIR)/spare_plan_selftest

spare-plan-selftest:
	@mkdir -p $(SPARE_PLAN_SELFTEST)
	@$(call check_spare_plan,$(ECO2_PLAN)) > $(SPARE_PLAN_SELFTEST)/released.log \
	  || { cat $(SPARE_PLAN_SELFTEST)/released.log; echo "selftest: the plan check failed the released plan"; exit 1; }
	@echo "selftest: the released plan passes the plan check"
	@sed -e '0,/^ *k[0-9]* control /{/^ *k[0-9]* control /d}' \
	     -e 's/^set spare_reach_control .*/set spare_reach_control 22.0/' \
	     $(ECO2_PLAN) > $(SPARE_PLAN_SELFTEST)/broken.tcl
	@if $(call check_spare_plan,$(SPARE_PLAN_SELFTEST)/broken.tcl) > $(SPARE_PLAN_SELFTEST)/broken.log; then \
	  echo "selftest: the plan check passed a broken plan"; exit 1; \
	fi
	@test $$(grep -c -E '^FAIL  spare plan (control|reach_control) ' $(SPARE_PLAN_SELFTEST)/broken.log) = 2 \
	  || { cat $(SPARE_PLAN_SELFTEST)/broken.log; echo "selftest: the plan check did not fail both items"; exit 1; }
	@grep '^FAIL' $(SPARE_PLAN_SELFTEST)/broken.log | sed 's/^/selftest: failed as it must on the broken plan: /'

# The fault scripts of the spare check edit spares that are placed, and the
# grade's are locked, so the check's own cases run on a copy of the routed
# DEF with the spares placed again. The check reads both states alike.
$(PNR_DIR)/spare_selftest.def: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@sed '/^    - spare_/s/ + FIXED ( / + PLACED ( /' $(ROUTED_DEF) > $@
	@grep -q '^    - spare_.* + PLACED ( ' $@ || { echo "$@: no spare in $(ROUTED_DEF)"; rm -f $@; exit 1; }
endif

# =============================================================================
# Layout picture
# =============================================================================

# The grade's layout picture: cells coloured by unit with the SLVT cells
# marked and the straps of M5 to M7 drawn, at full size and as the README copy
.PHONY: g15-picture
g15-picture: g15-layout
	@test -n "$(PICTURE_RUN)" || { echo "set PICTURE_RUN to the run that made $(G15_PNR)/final.def"; exit 1; }
	$(PYTHON) scripts/picture/layout_units.py --def $(G15_PNR)/final.def --run $(PICTURE_RUN) --slvt --grid M5,M6,M7 \
	  $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  --output doc/images/layout_g15_full.png --width 1600 \
	  --copy doc/images/layout_g15.png --copy-width 800
