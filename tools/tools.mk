# =============================================================================
# tools.mk: tool names and the synthesis recipe
# =============================================================================

# The includer's first target stays the default goal.
tools_default_goal := $(.DEFAULT_GOAL)

# -----------------------------------------------------------------------------
# Names shared with the Makefile
# -----------------------------------------------------------------------------

SYNTH_EXE        ?= gatesyn
PNR_EXE          ?= laypnr
SIM_EXE          ?= poppy
EQUIV_EXE        ?= eqcheck

BUILD            ?= build
SYNTH_TOP        ?= fft_engine
SYNTH_DIR        ?= $(BUILD)/synth
SYNTH_NETLIST    ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC        ?= $(SYNTH_DIR)/$(SYNTH_TOP).sdc
SYNTH_STAGES     ?= $(SYNTH_DIR)/stages
SYNTH_REFERENCE  ?= $(SYNTH_DIR)/reference.v
SYNTH_REPORTS    ?= $(SYNTH_DIR)/reports
SYNTH_LOG        ?= $(SYNTH_DIR)/synth.log
SYNTH_UNITS      ?= $(SYNTH_REPORTS)/cells_by_unit.txt

# Last netlist of the layout and its scan chains, for the netlist checks
LAYOUT_NETLIST   ?= $(BUILD)/pnr/final.v
LAYOUT_CHAINS    ?= $(BUILD)/pnr/scan_chains.txt

SDC_FUNC         ?= constraints/func.sdc
SDC_SHIFT        ?= constraints/shift.sdc
SDC_FLOW         ?= constraints/flow.sdc
SDC_FILES        ?= $(wildcard constraints/*.sdc)

# RTL file list and include folders, from design.json while it exists
RTL_FILES        ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES     ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')

# -----------------------------------------------------------------------------
# Synthesis settings
# -----------------------------------------------------------------------------

PLATFORM_DIR              ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR            ?= /opt/signoff
SYNTH_THREADS             ?= 4
SYNTH_VT                  ?= LVT
SYNTH_MACROS              ?= fakeram_256x64
SYNTH_PARAMETERS          ?=
SYNTH_KEEP_MODULES        ?=
SYNTH_EFFORT              ?= medium
SYNTH_CLOCK_GATE          ?= ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS ?= 4

# Paths between registers are built 5% longer than the constraints' derate,
# as room for what placement and the crossbar wires take.
SYNTH_FIGURES             ?= derate 0.05

# Small cells that the platform bars for routing, scan flops (the scan step
# places them), and DFFHQx4 and DFFLQx4, which have no scan twin
SYNTH_DONT_USE            ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

SYNTH_ENV = \
	SYNTH_TOP='$(SYNTH_TOP)' \
	SYNTH_NETLIST='$(SYNTH_NETLIST)' \
	SYNTH_SDC_IN='$(SDC_FUNC)' \
	SYNTH_STAGES='$(SYNTH_STAGES)' \
	SYNTH_REFERENCE='$(SYNTH_REFERENCE)' \
	SYNTH_REPORTS='$(SYNTH_REPORTS)' \
	SYNTH_RTL_FILES='$(RTL_FILES)' \
	SYNTH_RTL_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_MACROS='$(SYNTH_MACROS)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
	SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_FIGURES='$(SYNTH_FIGURES)' \
	SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	SDC_HELPER_DIR='$(SDC_HELPER_DIR)'

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Synthesis reads the functional constraints and the files they source
SYNTH_SDC_FILES ?= $(SDC_FUNC) $(addprefix $(dir $(SDC_FUNC)),$(shell sed -n 's|^source \$$sdc_dir/||p' $(SDC_FUNC)))

# The settings passed to synthesis, rewritten only when they change. The
# comparison is made as the makefiles are read, so that make -n lists
# synthesis only for changed settings and writes nothing.
SYNTH_SETTINGS  ?= $(SYNTH_DIR)/settings.txt
SYNTH_CHANGED   := $(shell printf '%s\n' $(SYNTH_ENV) | cmp -s - $(SYNTH_SETTINGS) || echo changed)

$(SYNTH_SETTINGS): $(if $(SYNTH_CHANGED),FORCE)
	@mkdir -p $(@D)
	@printf '%s\n' $(SYNTH_ENV) > $@

# Each input counts by its content stamp, so a restored build folder is not
# synthesized again for a fresh checkout alone. A warning on the constraints
# fails the step, since gatesyn only warns where a line can't be run.
# gatesyn lets an SDC file read only below its own folder and a few others;
# DESIGN_HOME adds the checkout, so that the grade's mode files may source
# the released engine's shared constraints.
$(SYNTH_NETLIST): $(foreach file,$(RTL_FILES) $(SYNTH_SDC_FILES) tools/synth.tcl,$(call stamp,$(file))) \
                  $(SYNTH_SETTINGS)
	@test -n "$(strip $(RTL_FILES))" || { echo "tools.mk: no RTL files (design.json or RTL_FILES)" >&2; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES) $@
	$(SYNTH_ENV) DESIGN_HOME='$(CURDIR)' /usr/bin/time -v $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_LOG) 2>&1 \
	  || { rm -f $@; tail -n 30 $(SYNTH_LOG) >&2; exit 1; }
	@! grep -n -E 'SDC-[0-9]+' $(SYNTH_LOG) \
	  || { rm -f $@; echo "tools.mk: the constraints did not read cleanly" >&2; exit 1; }
	@grep -h -E 'FLOW-040|Elapsed \(wall|Maximum resident' $(SYNTH_LOG)

# The layout reads the flow constraints, which cover both modes. The path
# is relative to the checkout, so that a checkout elsewhere writes the same.
$(SYNTH_SDC): FORCE
	+@mkdir -p $(@D)
	+@printf 'source %s\n' $(SDC_FLOW) > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_UNITS): $(SYNTH_NETLIST) scripts/count_cells.py
	python3 scripts/count_cells.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM $(SYNTH_NETLIST) > $@ \
	  || { rm -f $@; exit 1; }
	@cat $@

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC) $(SYNTH_UNITS)

# -----------------------------------------------------------------------------
# Netlist checks
# -----------------------------------------------------------------------------

include tools/equiv.mk
include tools/scan_shift.mk
include tools/scan_capture.mk
include tools/race.mk
include tools/power.mk

.DEFAULT_GOAL := $(tools_default_goal)
