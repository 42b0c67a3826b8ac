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

G15B_VARS = $(G15_VARS) BUILD=$(G15B_DIR) GRADE_SETTINGS="$(G15B_SETTINGS)" \
            FLOW_COMMON='$$(call stamp,flow/common.tcl) $$(call stamp,flow/settings.tcl) $$(call stamp,g15/flow/settings.tcl) $$(call stamp,g15b/flow/settings.tcl) $$(call stamp,g15/flow/stage.tcl)'

G15B_MAKE = $(MAKE) --no-print-directory $(G15B_VARS)

G15B_CHECKS = $(G15_CHECKS) VIEWS_DIR=views/g15b

# Revision B takes the slot of 1.3, so its abstract must equal 1.3's in size
# and in every pin shape
G15B_LEF_PINS_ARGS :=

G15B_SPARES := CHECK_SPARES=$(G15B_PNR)/spare_plan.tcl

# Hold cells by class within the bounds of the specification, section 18.2
G15B_HOLD_BOUNDS := scan_shift 1000 sram_input 700 functional 2700 port 30 total 4500
G15B_HOLD        := HOLD_CLASS_BOUNDS="$(G15B_HOLD_BOUNDS)"
G15B_SIGNOFF_CHECKS := g15b-hold-bounds-selftest

$(eval $(call grade_targets,g15b,G15B))

# The bound check on the routed database as it stands, and its self-test
.PHONY: g15b-hold-bounds g15b-hold-bounds-selftest
g15b-hold-bounds:
	+$(G15B_MAKE) $(G15B_HOLD) hold-bounds

g15b-hold-bounds-selftest: g15b-layout
	+$(G15B_MAKE) hold-bounds-selftest
