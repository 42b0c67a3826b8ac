# =============================================================================
# g15b.mk: revision B of the grade, in the outline of 1.3
# =============================================================================

# Revision B builds the grade's RTL with the grade's constraints, settings
# and stages, and its own settings over them, in a build folder of its own.
# Its targets are the grade's (g15/g15.mk) under the prefix g15b.

G15B_DIR      ?= $(BUILD)/g15b
G15B_PNR      := $(G15B_DIR)/pnr
G15B_CONFIG   := signoff/fft_engine_g15b.toml
G15B_SETTINGS := g15/flow/settings.tcl g15b/flow/settings.tcl

G15B_VARS = $(G15_VARS) G15B=1 BUILD=$(G15B_DIR) GRADE_SETTINGS="$(G15B_SETTINGS)" \
            FLOW_COMMON='$$(call stamp,flow/common.tcl) $$(call stamp,flow/settings.tcl) $$(call stamp,g15/flow/settings.tcl) $$(call stamp,g15b/flow/settings.tcl) $$(call stamp,g15/flow/stage.tcl)'

G15B_MAKE = $(MAKE) --no-print-directory $(G15B_VARS)

G15B_CHECKS = $(G15_CHECKS) VIEWS_DIR=views/g15b

# Revision B takes the slot of 1.3, so its abstract must equal 1.3's in size
# and in every pin shape
G15B_LEF_PINS_ARGS :=

G15B_SPARES := CHECK_SPARES=$(G15B_PNR)/spare_plan.tcl

# Hold cells by class within the bounds of the specification, section 18.2
G15B_HOLD_BOUNDS := scan_shift 900 sram_input 700 functional 2880 port 20 total 4500
G15B_HOLD        := HOLD_CLASS_BOUNDS="$(G15B_HOLD_BOUNDS)"
# The planted fault that puts the grade's routed database in revision B's
# place needs the grade's layout
G15B_SIGNOFF_CHECKS := g15b-hold-bounds-selftest g15b-outline g15b-outline-selftest g15b-outline-reference-check \
                       g15-layout
G15B_CI_CHECKS      := g15b-outline g15b-outline-selftest

$(eval $(call grade_targets,g15b,G15B))

# The bound check on the routed database as it stands, and its self-test
.PHONY: g15b-hold-bounds g15b-hold-bounds-selftest
g15b-hold-bounds:
	+$(G15B_MAKE) $(G15B_HOLD) hold-bounds

g15b-hold-bounds-selftest: g15b-layout
	+$(G15B_MAKE) hold-bounds-selftest

# =============================================================================
# Stages of revision B's own, in its make
# =============================================================================

ifdef G15B

# Clock gates sized for their registers before the tree
$(PNR_DIR)/7_gates.odb: $(call stamp,g15b/flow/gate_sizes.tcl) $(FLOW_COMMON) \
                        $(call stamp,$(PNR_DIR)/7_placed.odb)
	$(call run_stage_script,gate_sizes,g15b/flow/gate_sizes.tcl)

# The tree stage reads the sized gates and runs its scripts of revision B
$(PNR_DIR)/8_cts.odb: $(call stamp,$(PNR_DIR)/7_gates.odb) $(call stamp,g15b/flow/sram_feeds.tcl) \
                      $(call stamp,g15b/flow/gate_delays.tcl)

# Output ports that share their net with cells inside get buffers of their
# own on the routed database, which the final stage reads
$(PNR_DIR)/10_ports.odb: $(call stamp,g15b/flow/port_buffers.tcl) $(FLOW_COMMON) \
                         $(call stamp,$(PNR_DIR)/10_detail_route.odb)
	$(call run_stage_script,port_buffers,g15b/flow/port_buffers.tcl)

# The final stage derives the reg_clk hold uncertainty
$(PNR_DIR)/11_eco.odb: $(call stamp,g15b/flow/reg_clk_reference.tcl) $(call stamp,$(PNR_DIR)/10_ports.odb)

# The grade's spare fit leaves the control reach over its bound on this
# placement, so the clusters move further towards the control flops
SPARE_REFIT := g15b/flow/spare_refit.py
$(SPARE_PLAN): $(call stamp,g15b/flow/spare_refit.py)

endif

# =============================================================================
# Outline against 1.3
# =============================================================================

# The placed and the final DEF of revision B hold the die, rows, pins and
# keep-out of 1.3, as g15b/outline_1.3.json gives them; the self-test moves
# one row. The reference is 1.3's final DEF, which CI does not build, so
# the reference file is written from it once (g15b-outline-reference) and
# sign-off's make compares the two again.
G15B_OUTLINE := g15b/outline_1.3.json

.PHONY: g15b-outline g15b-outline-selftest g15b-outline-reference g15b-outline-reference-check

g15b-outline: g15b-place
	$(PYTHON) scripts/targets/compare_floorplan.py $(G15B_OUTLINE) $(G15B_PNR)/7_placed.def
	@if test -f $(G15B_PNR)/final.def; then \
	  $(PYTHON) scripts/targets/compare_floorplan.py $(G15B_OUTLINE) $(G15B_PNR)/final.def; fi

g15b-outline-selftest: g15b-place
	@sed '0,/^ROW \(\S\+\) \(\S\+\) \([0-9]\+\) /s//ROW \1 \2 1134 /' $(G15B_PNR)/7_placed.def > $(G15B_PNR)/moved_row.def
	@if $(PYTHON) scripts/targets/compare_floorplan.py $(G15B_OUTLINE) $(G15B_PNR)/moved_row.def \
	    > $(G15B_PNR)/moved_row.log; then echo "g15b-outline-selftest: passed a moved row"; exit 1; fi
	@echo "g15b-outline-selftest: failed as it must on a moved row: $$(head -n 1 $(G15B_PNR)/moved_row.log)"

g15b-outline-reference: eco3
	$(PYTHON) scripts/targets/compare_floorplan.py $(ECO3_PNR)/final.def --write $(G15B_OUTLINE)

g15b-outline-reference-check: eco3
	$(PYTHON) scripts/targets/compare_floorplan.py $(G15B_OUTLINE) $(ECO3_PNR)/final.def

# =============================================================================
# Layout picture
# =============================================================================

# Revision B's layout picture: cells coloured by unit, hold cells by class
# and SLVT cells marked, at full size and as the README copy
.PHONY: g15b-picture
g15b-picture: g15b-layout
	@test -n "$(PICTURE_RUN)" || { echo "set PICTURE_RUN to the run that made $(G15B_PNR)/final.def"; exit 1; }
	+$(G15B_MAKE) HOLD_CLASSES_OUT=$(G15B_PNR)/reports/hold_classes.txt hold-buffers > /dev/null
	$(PYTHON) scripts/picture/layout_units.py --def $(G15B_PNR)/final.def --run $(PICTURE_RUN) --slvt \
	  --hold-classes $(G15B_PNR)/reports/hold_classes.txt $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  --output doc/images/layout_g15b_full.png --width 1600 \
	  --copy doc/images/layout_g15b.png --copy-width 800
