# =============================================================================
# Makefile: build flow of fft_engine
# =============================================================================

BUILD       ?= build
TOOLS_MK    ?= tools/tools.mk
PNR_DIR     := $(BUILD)/pnr
PNR_THREADS ?= 8
STAMPS      := $(BUILD)/pnr/stamps
OPENROAD    ?= openroad

# Last stage of a routed layout: the 1.0 flow's, or an ECO's
ROUTED_STAGE ?= 11_eco

all: pnr

# =============================================================================
# Content stamps
# =============================================================================

# A stamp changes only when the content of its file does, so the steps below
# rerun on changed content and never on a newer date alone.
stamp = $(STAMPS)/$(1).md5

# Stamp lines start with + so that make -n runs them too and compares content
# as a real run does. A dry run would otherwise take every stamp as rewritten
# and list every stage. A file that the dry run would make first may be
# missing, and its stamp is then left alone.
dry_run = $(findstring n,$(filter-out -%,$(firstword $(MAKEFLAGS))))

$(STAMPS)/%.md5: % FORCE
	+@mkdir -p $(@D); \
	if test -f $<; then \
	  md5sum < $< | cut -d' ' -f1 > $@.new; \
	  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi; \
	elif test -z "$(dry_run)"; then \
	  echo "$< is missing"; exit 1; \
	fi

FORCE:

include $(TOOLS_MK)

.PHONY: record-paths lockup-report hold-buffers hold-bounds hold-bounds-selftest hold-setup hold-setup-selftest all pnr place floorplan cts global-route route eco gds final pictures figures clock-report clock-report-selftest sram-clock-offset sram-clock-offset-selftest check-floorplan check-floorplan-routed check-floorplan-selftest check-spares-selftest clean-pnr FORCE
.DELETE_ON_ERROR:

# Stamps must not be intermediate, because make looks through an intermediate
# stamp, finds FORCE behind it and runs the step above it again. Declaring
# every target secondary has that effect on the stamps that make first meets
# behind a missing target, such as those of a new ECO.
.NOTINTERMEDIATE: $(STAMPS)/%.md5

# =============================================================================
# Layout stages
# =============================================================================

FLOW_COMMON := $(call stamp,flow/common.tcl) $(call stamp,flow/settings.tcl)

# The flow constraints source the mode files, so each of those counts;
# timing first steers the layout at global placement. The constraints file
# of the layout only names the flow constraints, so it has no stamp.
SDC_STAMPS  := $(foreach file,$(SDC_FILES),$(call stamp,$(file)))

define run_stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "layout stage $(1)"
	@PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) PNR_NETLIST=$(SYNTH_NETLIST) \
	  PNR_SDC=$(SYNTH_SDC) \
	  /usr/bin/time -v -o $(PNR_DIR)/logs/$(1).time \
	  $(PNR_EXE) -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^figures" $(PNR_DIR)/logs/$(1).log || true
	@grep -h -E "Elapsed|Maximum resident" $(PNR_DIR)/logs/$(1).time | sed 's/^\s*/  /'
endef

$(PNR_DIR)/1_floorplan.odb: $(call stamp,flow/floorplan.tcl) $(FLOW_COMMON) \
                            $(call stamp,$(SYNTH_NETLIST)) | $(SYNTH_SDC)
	$(call run_stage,floorplan)

$(PNR_DIR)/2_power_grid.odb: $(call stamp,flow/power_grid.tcl) $(FLOW_COMMON) \
                             $(call stamp,$(PNR_DIR)/1_floorplan.odb)
	$(call run_stage,power_grid)

$(PNR_DIR)/3_taps.odb: $(call stamp,flow/taps.tcl) $(FLOW_COMMON) \
                       $(call stamp,$(PNR_DIR)/2_power_grid.odb)
	$(call run_stage,taps)

$(PNR_DIR)/4_scan_swap.odb: $(call stamp,flow/scan_swap.tcl) $(FLOW_COMMON) \
                            $(call stamp,$(PNR_DIR)/3_taps.odb)
	$(call run_stage,scan_swap)

$(PNR_DIR)/5_global_place.odb: $(call stamp,flow/global_place.tcl) $(FLOW_COMMON) \
                               $(call stamp,$(PNR_DIR)/4_scan_swap.odb) $(SDC_STAMPS)
	$(call run_stage,global_place)

$(PNR_DIR)/6_scan_stitch.odb: $(call stamp,flow/scan_stitch.tcl) $(FLOW_COMMON) \
                              $(call stamp,$(PNR_DIR)/5_global_place.odb)
	$(call run_stage,scan_stitch)

$(PNR_DIR)/7_placed.odb: $(call stamp,flow/timing_place.tcl) $(FLOW_COMMON) \
                         $(call stamp,$(PNR_DIR)/6_scan_stitch.odb)
	$(call run_stage,timing_place)

$(PNR_DIR)/8_cts.odb: $(call stamp,flow/cts.tcl) $(FLOW_COMMON) \
                     $(call stamp,$(PNR_DIR)/7_placed.odb) $(SDC_STAMPS)
	$(call run_stage,cts)

$(PNR_DIR)/9_global_route.odb: $(call stamp,flow/global_route.tcl) $(FLOW_COMMON) \
                               $(call stamp,$(PNR_DIR)/8_cts.odb)
	$(call run_stage,global_route)

$(PNR_DIR)/10_detail_route.odb: $(call stamp,flow/detail_route.tcl) $(FLOW_COMMON) \
                                $(call stamp,$(PNR_DIR)/9_global_route.odb)
	$(call run_stage,detail_route)

$(PNR_DIR)/11_eco.odb: $(call stamp,flow/eco.tcl) $(FLOW_COMMON) \
                      $(call stamp,$(PNR_DIR)/10_detail_route.odb)
	$(call run_stage,eco)

# =============================================================================
# GDS
# =============================================================================

PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef
PLATFORM_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT       ?= klayout

# The kit ships no layout of fakeram_256x64, so it stays an empty cell, as
# in the stock flow, and sign-off takes it as a black box
define stream_gds
	@mkdir -p $(PNR_DIR)/logs
	@/usr/bin/time -v -o $(PNR_DIR)/logs/gds_$(notdir $(2)).time \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(PLATFORM_LEFS)" \
	  -rd cell_gds="$(PLATFORM_GDS)" -rd abstract='fakeram_.*' \
	  > $(PNR_DIR)/logs/gds_$(notdir $(2)).log 2>&1 \
	  || { rm -f $(2); tail -n 20 $(PNR_DIR)/logs/gds_$(notdir $(2)).log; exit 1; }
	@tail -n 1 $(PNR_DIR)/logs/gds_$(notdir $(2)).log
endef

# The ECO stage writes the final DEF and netlist beside its database
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@test -s $@ || { echo "$@ is missing; remove $(PNR_DIR)/$(ROUTED_STAGE).odb to run that stage again"; exit 1; }

$(PNR_DIR)/final.gds: $(call stamp,$(PNR_DIR)/final.def) $(call stamp,flow/gds.py)
	$(call stream_gds,$(PNR_DIR)/final.def,$@)

floorplan: $(PNR_DIR)/3_taps.odb
place: $(PNR_DIR)/7_placed.odb
cts: $(PNR_DIR)/8_cts.odb
global-route: $(PNR_DIR)/9_global_route.odb
route: $(PNR_DIR)/10_detail_route.odb
eco: $(PNR_DIR)/11_eco.odb
gds: $(PNR_DIR)/final.gds
final: eco gds $(PNR_DIR)/images/final.png check-floorplan-routed clock-report
pnr: place pictures check-floorplan

# =============================================================================
# Pictures
# =============================================================================

STAGE_NAMES := 1_floorplan 2_power_grid 3_taps 4_scan_swap 5_global_place 6_scan_stitch 7_placed

$(PNR_DIR)/images/%.png: $(call stamp,$(PNR_DIR)/%.odb) $(call stamp,flow/picture.tcl)
	@mkdir -p $(@D)
	@PNR_DIR=$(PNR_DIR) PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_$*.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/picture_$*.log; exit 1; }

$(PNR_DIR)/images/final.png: $(call stamp,$(PNR_DIR)/final.def) $(call stamp,flow/picture.tcl)
	@mkdir -p $(@D)
	@PNR_DIR=$(PNR_DIR) PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/picture_final.log; exit 1; }

pictures: $(foreach stage,$(STAGE_NAMES),$(PNR_DIR)/images/$(stage).png)

# One line a stage that has run: run time, peak memory, cells, utilization,
# slack at SS (setup) and FF (hold), overflow, router violations, SLVT
FIGURE_STAGES := 1_floorplan:floorplan 2_power_grid:power_grid 3_taps:taps 4_scan_swap:scan_swap \
                 5_global_place:global_place 6_scan_stitch:scan_stitch 7_placed:timing_place \
                 8_cts:cts 9_global_route:global_route 10_detail_route:detail_route 11_eco:eco

figures:
	@printf '%-16s %8s %8s %7s %7s %8s %10s %8s %8s %5s %6s\n' stage time_s peak_MB cells util_pct \
	  wns_ps tns_ps hold_ps overflow drc slvt
	@for pair in $(FIGURE_STAGES); do \
	  stage=$${pair%%:*}; script=$${pair#*:}; \
	  test -f $(PNR_DIR)/reports/$$stage.figures -a -f $(PNR_DIR)/logs/$$script.time || continue; \
	  awk -v stage=$$stage ' \
	    FILENAME ~ /time$$/ && /Elapsed/ { n = split($$NF, t, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + t[i] } \
	    FILENAME ~ /time$$/ && /Maximum resident/ { mb = $$NF / 1024 } \
	    FILENAME ~ /figures$$/ { f[$$1] = $$2 } \
	    END { \
	          printf "%-16s %8.1f %8.0f %7s %7s %8s %10s %8s %8s %5s %6s\n", stage, s, mb, f["cells"], \
	          f["utilization"], f["setup_wns_ps"], f["setup_tns_ps"], \
	          ("hold_wns_ps" in f ? f["hold_wns_ps"] : "-"), ("overflow_tracks" in f ? f["overflow_tracks"] : "-"), \
	          ("drc" in f ? f["drc"] : "-"), f["slvt_pct"] }' \
	    $(PNR_DIR)/logs/$$script.time $(PNR_DIR)/reports/$$stage.figures; \
	done

# =============================================================================
# Clock trees
# =============================================================================

# Insertion delay and skew at the port registers of one stage, at each corner
CLOCK_STAGE ?= $(ROUTED_STAGE)

clock-report: $(PNR_DIR)/$(CLOCK_STAGE).odb
	@status=0; for corner in slow fast typical; do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
	    PNR_SDC=$(SYNTH_SDC) $(PNR_EXE) -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/logs/clock_report_$(CLOCK_STAGE)_$$corner.log 2>&1 || status=1; \
	  grep -v -E '^(read |wrote |generated-by|\[)' $(PNR_DIR)/logs/clock_report_$(CLOCK_STAGE)_$$corner.log \
	    | tee $(PNR_DIR)/reports/$(CLOCK_STAGE)_clock_$$corner.txt; \
	done; exit $$status

# The report must fail on a bar that the tree cannot meet
clock-report-selftest: $(PNR_DIR)/$(CLOCK_STAGE).odb
	@if CLOCK_PORT_FLOOR=1.0 CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=slow PNR_DIR=$(PNR_DIR) \
	    PNR_THREADS=$(PNR_THREADS) PNR_SDC=$(SYNTH_SDC) $(PNR_EXE) -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/logs/clock_report_selftest.log 2>&1; then \
	  echo "selftest: clock report passed a bar of 1 ps"; exit 1; \
	else \
	  echo "selftest: clock report failed as it must on a bar of 1 ps:" \
	       "$$(grep -h -m 1 'FAIL' $(PNR_DIR)/logs/clock_report_selftest.log)"; \
	fi

# SRAM clock offset on the extracted wires of one stage: X at FF from the
# earliest bank register, X_SS at SS from the latest. The lower bound is the
# clock tree stage's own stop, since the north row cannot reach the 33 ps of
# the hold bound and keeps hold cells instead.
SRAM_OFFSET_STAGE  ?= $(ROUTED_STAGE)
SRAM_OFFSET_OUT    ?= $(PNR_DIR)
SRAM_OFFSET_FF_MIN ?= $(shell sed -n 's/^set sram_offset_floor *//p' flow/settings.tcl)
SRAM_OFFSET_FF_MAX ?= 173
SRAM_OFFSET_SS_MAX ?= 528

sram_offset_table  = $(SRAM_OFFSET_OUT)/reports/$(SRAM_OFFSET_STAGE)_sram_offset_$(1).txt
SRAM_OFFSET_TABLES = $(call sram_offset_table,fast) $(call sram_offset_table,slow)
SRAM_OFFSET_BOUNDS = SRAM_OFFSET_FF_MIN=$(SRAM_OFFSET_FF_MIN) SRAM_OFFSET_FF_MAX=$(SRAM_OFFSET_FF_MAX) \
                     SRAM_OFFSET_SS_MAX=$(SRAM_OFFSET_SS_MAX)

# One session a corner
$(call sram_offset_table,%): $(PNR_DIR)/$(SRAM_OFFSET_STAGE).odb scripts/sram_clock_offset.tcl $(SYNTH_SDC) FORCE
	@mkdir -p $(SRAM_OFFSET_OUT)/logs $(SRAM_OFFSET_OUT)/reports
	@SRAM_OFFSET_STAGE=$(SRAM_OFFSET_STAGE) SRAM_OFFSET_CORNER=$* SRAM_OFFSET_TABLE=$@ \
	  PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) PNR_SDC=$(SYNTH_SDC) \
	  $(PNR_EXE) -exit scripts/sram_clock_offset.tcl \
	  > $(SRAM_OFFSET_OUT)/logs/sram_offset_$(SRAM_OFFSET_STAGE)_$*.log 2>&1 \
	  || { grep -h '^FAIL' $(SRAM_OFFSET_OUT)/logs/sram_offset_$(SRAM_OFFSET_STAGE)_$*.log \
	       || tail -n 20 $(SRAM_OFFSET_OUT)/logs/sram_offset_$(SRAM_OFFSET_STAGE)_$*.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

sram-clock-offset: $(SRAM_OFFSET_TABLES)
	@$(SRAM_OFFSET_BOUNDS) tclsh scripts/sram_clock_offset_check.tcl $(SRAM_OFFSET_TABLES) \
	  > $(SRAM_OFFSET_OUT)/reports/$(SRAM_OFFSET_STAGE)_sram_offset.txt; \
	  status=$$?; cat $(SRAM_OFFSET_OUT)/reports/$(SRAM_OFFSET_STAGE)_sram_offset.txt; exit $$status

# The check must fail on a floor that no SRAM reaches, and on a table that
# has lost a line
sram-clock-offset-selftest: $(SRAM_OFFSET_TABLES)
	@mkdir -p $(SRAM_OFFSET_OUT)/selftest
	@if $(SRAM_OFFSET_BOUNDS) SRAM_OFFSET_FF_MIN=500 tclsh scripts/sram_clock_offset_check.tcl $(SRAM_OFFSET_TABLES) \
	    > $(SRAM_OFFSET_OUT)/selftest/sram_offset_floor.log 2>&1; then \
	  echo "selftest: SRAM clock offset check passed a floor of 500 ps"; exit 1; fi
	@grep -q '^FAIL  offset at FF at least 500.0 ps' $(SRAM_OFFSET_OUT)/selftest/sram_offset_floor.log \
	  || { echo "selftest: SRAM clock offset check did not judge the floor"; \
	       cat $(SRAM_OFFSET_OUT)/selftest/sram_offset_floor.log; exit 1; }
	@echo "selftest: SRAM clock offset check failed as it must on a floor of 500 ps:" \
	  "$$(grep -h -m 1 '^FAIL' $(SRAM_OFFSET_OUT)/selftest/sram_offset_floor.log)"
	@sed '0,/^sram /{/^sram /d}' $(call sram_offset_table,fast) > $(SRAM_OFFSET_OUT)/selftest/sram_offset_fast.txt
	@if $(SRAM_OFFSET_BOUNDS) tclsh scripts/sram_clock_offset_check.tcl $(SRAM_OFFSET_OUT)/selftest/sram_offset_fast.txt \
	    $(call sram_offset_table,slow) > $(SRAM_OFFSET_OUT)/selftest/sram_offset_lost.log 2>&1; then \
	  echo "selftest: SRAM clock offset check passed a table with a lost line"; exit 1; fi
	@echo "selftest: SRAM clock offset check failed as it must on a table with a lost line:" \
	  "$$(grep -h -m 1 '^FAIL' $(SRAM_OFFSET_OUT)/selftest/sram_offset_lost.log)"

# Shift-mode timing into and out of the scan lockup latch, at FF and SS
lockup-report: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@for corner in fast slow; do \
	  LOCKUP_CORNER=$$corner LOCKUP_STAGE=$(ROUTED_STAGE) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
	    $(PNR_EXE) -exit scripts/lockup_report.tcl > $(PNR_DIR)/reports/lockup_$$corner.txt 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/reports/lockup_$$corner.txt; exit 1; }; \
	  grep -E '^(lockup latch|# |Startpoint|Endpoint)|slack' $(PNR_DIR)/reports/lockup_$$corner.txt; \
	done

# Worst paths of the last whole sign-off run and the SRAM read paths at SS,
# as excerpts for a run record
SIGNOFF_TIMING ?= $(BUILD)/signoff/fft_engine/timing

record-paths: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@$(PYTHON) scripts/records/worst_paths.py $(SIGNOFF_TIMING)/func/SS/setup.rpt \
	  $(SIGNOFF_TIMING)/func/FF/hold.rpt $(SIGNOFF_TIMING)/shift/FF/hold.rpt
	@PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) PNR_SDC=$(SYNTH_SDC) \
	  $(PNR_EXE) -exit scripts/records/sram_read_paths.tcl > $(PNR_DIR)/reports/sram_read_paths.txt 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/reports/sram_read_paths.txt; exit 1; }
	@sed -n '/^# SRAM to read/,$$p' $(PNR_DIR)/reports/sram_read_paths.txt | grep -v '^$$'

# Hold buffers of the final stage by class
hold-buffers: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@HOLD_STAGE=$(ROUTED_STAGE) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) $(PNR_EXE) -exit scripts/hold_buffers.tcl \
	  > $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_buffers.txt 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_buffers.txt; exit 1; }
	@sed -n '/^hold buffers of/,$$p' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_buffers.txt

# Hold cells by class against HOLD_CLASS_BOUNDS, on the routed database as it
# stands, with nothing rebuilt; the self-test bounds every class at one cell
hold-bounds:
	@test -n "$(HOLD_CLASS_BOUNDS)" || { echo "hold-bounds: HOLD_CLASS_BOUNDS is not set"; exit 1; }
	@test -f $(PNR_DIR)/$(ROUTED_STAGE).odb || { echo "hold-bounds: no $(PNR_DIR)/$(ROUTED_STAGE).odb"; exit 1; }
	@mkdir -p $(PNR_DIR)/reports
	@HOLD_CLASS_BOUNDS="$(HOLD_CLASS_BOUNDS)" HOLD_STAGE=$(ROUTED_STAGE) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
	  $(PNR_EXE) -exit scripts/hold_buffers.tcl > $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_bounds.txt 2>&1 \
	  || { grep -h '^FAIL' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_bounds.txt \
	       || tail -n 20 $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_bounds.txt; exit 1; }
	@grep -h '^PASS' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_bounds.txt

hold-bounds-selftest: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@if HOLD_CLASS_BOUNDS="scan_shift 1 sram_input 1 functional 1 port 1 total 1" HOLD_STAGE=$(ROUTED_STAGE) \
	    PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) $(PNR_EXE) -exit scripts/hold_buffers.tcl \
	    > $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_bounds_selftest.txt 2>&1; then \
	  echo "hold-bounds-selftest: passed with every class bounded at one cell"; exit 1; fi
	@grep -q '^FAIL  hold cells: [0-9]* classes over their bounds' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_bounds_selftest.txt \
	  || { tail -n 20 $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_bounds_selftest.txt; \
	       echo "hold-bounds-selftest: failed, but not on the bounds"; exit 1; }
	@echo "hold-bounds-selftest: failed as it must with every class bounded at one cell:" \
	  "$$(grep -h '^FAIL  hold cells:' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_bounds_selftest.txt)"

# The ends of the hold cell chains timed for setup at SS on extracted wires:
# an end that keeps less than HOLD_SETUP_REQUIRED_PS fails. The self-test
# asks 1 ns of every end, which no layout keeps.
HOLD_SETUP_REQUIRED_PS ?= 0
hold_setup_run = HOLD_SETUP=1 HOLD_SETUP_REQUIRED_PS=$(1) HOLD_STAGE=$(ROUTED_STAGE) PNR_DIR=$(PNR_DIR) \
  PNR_THREADS=$(PNR_THREADS) PNR_SDC=$(SYNTH_SDC) $(PNR_EXE) -exit scripts/hold_buffers.tcl > $(2) 2>&1

hold-setup: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@$(call hold_setup_run,$(HOLD_SETUP_REQUIRED_PS),$(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_setup.txt) \
	  || { grep -h '^FAIL' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_setup.txt \
	       || tail -n 20 $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_setup.txt; exit 1; }
	@sed -n '/^hold buffers of/,$$p' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_setup.txt

hold-setup-selftest: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@if $(call hold_setup_run,1000,$(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_setup_selftest.txt); then \
	  echo "hold-setup-selftest: passed with 1 ns asked of every end"; exit 1; fi
	@grep -q '^FAIL  hold buffers: [0-9]* ends behind hold cells' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_setup_selftest.txt \
	  || { tail -n 20 $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_setup_selftest.txt; \
	       echo "hold-setup-selftest: failed, but not on the ends"; exit 1; }
	@echo "hold-setup-selftest: failed as it must with 1 ns asked of every end:" \
	  "$$(grep -h '^FAIL' $(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_setup_selftest.txt)"

# =============================================================================
# Floorplan and scan checks
# =============================================================================

CHECK_DEF    ?= $(PNR_DIR)/7_placed.def
CHECK_CHAINS ?= $(PNR_DIR)/scan_chains.txt
CHECK_FLOW   ?= flow/settings.tcl
CHECK_STAGE  ?= placed

# A spare plan adds the spare cell checks, and a fix plan names the spares
# that a later release took
CHECK_SPARES ?=
CHECK_SPARES_USED ?=

check-floorplan: $(PNR_DIR)/7_placed.odb
	@CHECK_DEF=$(CHECK_DEF) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_SETTINGS=$(CHECK_FLOW) \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_SPARES=$(CHECK_SPARES) CHECK_SPARES_USED=$(CHECK_SPARES_USED) PNR_DIR=$(PNR_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The routed design, with its wires, against the same targets
ROUTED_DEF ?= $(PNR_DIR)/final.def

check-floorplan-routed: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@CHECK_DEF=$(ROUTED_DEF) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_SETTINGS=$(CHECK_FLOW) \
	  CHECK_STAGE=routed CHECK_SPARES=$(CHECK_SPARES) CHECK_SPARES_USED=$(CHECK_SPARES_USED) PNR_DIR=$(PNR_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Each case breaks one rule in a copy of the inputs, and the check must fail on it
SELFTEST     := $(PNR_DIR)/selftest
SRAM_MASTER  := fakeram_256x64

check-floorplan-selftest: $(PNR_DIR)/7_placed.odb $(PNR_DIR)/$(ROUTED_STAGE).odb
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@sed '0,/$(SRAM_MASTER) + FIXED ( \([0-9]*\) \([0-9]*\) ) FN ;/s//$(SRAM_MASTER) + FIXED ( \1 \2 ) N ;/' \
	  $(CHECK_DEF) > $(SELFTEST)/orientation.def
	@sed '/^    - LAYER M3 RECT/d' $(CHECK_DEF) > $(SELFTEST)/keepout.def
	@sed '/^    - in_data\[0\] /,/FIXED/s/FIXED ( [0-9]* /FIXED ( 100000 /' $(CHECK_DEF) > $(SELFTEST)/pin.def
	@head -n 2000 $(CHECK_DEF) > $(SELFTEST)/truncated.def
	@sed 's/^set signal_layers .*/set signal_layers M2-M8/' $(CHECK_FLOW) > $(SELFTEST)/layers.tcl
	@sed 's/^set util_target .*/set util_target 0.70/' $(CHECK_FLOW) > $(SELFTEST)/util.tcl
	@sed '0,/^flop /{/^flop /d}' $(CHECK_CHAINS) > $(SELFTEST)/unbalanced.txt
	@grep -v '^end$$' $(CHECK_CHAINS) > $(SELFTEST)/unended.txt
	@status=0; \
	for case in orientation.def:$(CHECK_CHAINS):$(CHECK_FLOW) \
	            keepout.def:$(CHECK_CHAINS):$(CHECK_FLOW) \
	            pin.def:$(CHECK_CHAINS):$(CHECK_FLOW) \
	            truncated.def:$(CHECK_CHAINS):$(CHECK_FLOW) \
	            $(CHECK_DEF):$(CHECK_CHAINS):$(SELFTEST)/layers.tcl \
	            $(CHECK_DEF):$(CHECK_CHAINS):$(SELFTEST)/util.tcl \
	            $(CHECK_DEF):$(SELFTEST)/unbalanced.txt:$(CHECK_FLOW) \
	            $(CHECK_DEF):$(SELFTEST)/unended.txt:$(CHECK_FLOW) \
	            $(CHECK_DEF):$(SELFTEST)/missing.txt:$(CHECK_FLOW); do \
	  def=$${case%%:*}; rest=$${case#*:}; chains=$${rest%%:*}; flow=$${rest#*:}; \
	  case $$def in /*|$(PNR_DIR)/*) ;; *) def=$(SELFTEST)/$$def ;; esac; \
	  if CHECK_DEF=$$def CHECK_CHAINS=$$chains CHECK_SETTINGS=$$flow CHECK_STAGE=placed \
	     PNR_DIR=$(PNR_DIR) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	     > $(SELFTEST)/$$(basename $$def)_$$(basename $$chains)_$$(basename $$flow).log 2>&1; then \
	    echo "selftest: check passed on $$def $$chains $$flow"; status=1; \
	  else \
	    echo "selftest: failed as it must on $$(basename $$def) $$(basename $$chains) $$(basename $$flow):" \
	         "$$(grep -h '^FAIL' $(SELFTEST)/$$(basename $$def)_$$(basename $$chains)_$$(basename $$flow).log | head -n 1)"; \
	  fi; \
	done; \
	sed '0,/ + ROUTED M2 /s// + ROUTED M8 /' $(ROUTED_DEF) > $(SELFTEST)/routed_layers.def; \
	if CHECK_DEF=$(SELFTEST)/routed_layers.def CHECK_CHAINS=$(CHECK_CHAINS) CHECK_SETTINGS=$(CHECK_FLOW) \
	   CHECK_STAGE=routed PNR_DIR=$(PNR_DIR) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	   > $(SELFTEST)/routed_layers.log 2>&1; then \
	  echo "selftest: check passed on routed_layers.def"; status=1; \
	else \
	  echo "selftest: failed as it must on routed_layers.def:" \
	       "$$(grep -h '^FAIL' $(SELFTEST)/routed_layers.log | head -n 1)"; \
	fi; exit $$status

# Each spare case breaks one rule of the plan in a copy of the routed layout,
# or tightens the reach bounds in a copy of the plan, and must fail that
# rule's item, which the clean layout passes
SPARE_SELFTEST := $(PNR_DIR)/spare_selftest
SPARE_CASES    := clean:spare_cells,spare_clusters,spare_ties,spare_reach_control,spare_reach_all \
                  keepout:spare_clusters window:spare_clusters floating:spare_ties wired:spare_ties \
                  removed:spare_cells reach:spare_reach_control,spare_reach_all \
                  $(if $(CHECK_SPARES_USED),clean:spare_used unwired:spare_used)

check-spares-selftest: $(PNR_DIR)/$(ROUTED_STAGE).odb
	@test -s "$(CHECK_SPARES)" || { echo "check-spares-selftest: CHECK_SPARES names no spare plan"; exit 1; }
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	@for case in keepout window floating wired; do cp $(ROUTED_DEF) $(SPARE_SELFTEST)/$$case.def; done
	@$(PYTHON) tests/faults/eco2_move_spare.py $(SPARE_SELFTEST)/keepout.def
	@$(PYTHON) tests/faults/eco2_move_spare.py --to aside $(SPARE_SELFTEST)/window.def
	@$(PYTHON) tests/faults/eco2_float_input.py $(SPARE_SELFTEST)/floating.def
	@$(PYTHON) tests/faults/eco2_wire_spare.py $(SPARE_SELFTEST)/wired.def
	@sed -e 's/^set spare_reach_control .*/set spare_reach_control 1.0/' \
	     -e 's/^set spare_reach_all .*/set spare_reach_all 1.0/' $(CHECK_SPARES) > $(SPARE_SELFTEST)/reach.tcl
	@prefix=$$(awk '$$1 == "set" && $$2 == "spare_prefix" {print $$3}' $(CHECK_SPARES)); \
	name=$$(awk -v prefix="$$prefix" 'prefix != "" && $$1 == "-" && index($$2, prefix) == 1 && \
	  $$3 != "(" && $$3 !~ /^TIE/ {print $$2; exit}' $(ROUTED_DEF)); \
	test -n "$$name" || { echo "check-spares-selftest: no spare gate in $(ROUTED_DEF)"; exit 1; }; \
	sed -e "/^ *- $$name /d" -e "s/ ( $$name [A-Z0-9]* )//g" $(ROUTED_DEF) > $(SPARE_SELFTEST)/removed.def; \
	echo "$$name removed"
	@if test -n "$(CHECK_SPARES_USED)"; then \
	  name=$$(sed -n 's/^ *{{\(spare_[^}]*\)} A {.*/\1/p' $(CHECK_SPARES_USED) | head -n 1); \
	  test -n "$$name" || { echo "check-spares-selftest: no used spare input in $(CHECK_SPARES_USED)"; exit 1; }; \
	  sed -e "s/ ( $$name A )//" $(ROUTED_DEF) > $(SPARE_SELFTEST)/unwired.def; \
	  echo "$$name/A taken off its net"; \
	fi
	@status=0; \
	for case in $(SPARE_CASES); do \
	  name=$${case%%:*}; items=$${case#*:}; \
	  def=$(SPARE_SELFTEST)/$$name.def; \
	  plan=$(CHECK_SPARES); \
	  case $$name in clean) def=$(ROUTED_DEF) ;; reach) def=$(ROUTED_DEF); plan=$(SPARE_SELFTEST)/reach.tcl ;; esac; \
	  CHECK_DEF=$$def CHECK_CHAINS=$(CHECK_CHAINS) CHECK_SETTINGS=$(CHECK_FLOW) CHECK_STAGE=routed \
	    CHECK_SPARES=$$plan CHECK_SPARES_USED=$(CHECK_SPARES_USED) PNR_DIR=$(PNR_DIR) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(SPARE_SELFTEST)/$$name.log 2>&1; \
	  for item in $$(echo $$items | tr , ' '); do \
	    if [ $$name = clean ]; then \
	      if grep -q "^PASS  $$item " $(SPARE_SELFTEST)/$$name.log; then \
	        echo "selftest: $$item passes on the clean layout"; \
	      else \
	        echo "selftest: $$item does not pass on the clean layout:" \
	             "$$(grep -h -m 1 -e "^FAIL  $$item " -e '^FAIL  check could not run' $(SPARE_SELFTEST)/$$name.log)"; \
	        status=1; \
	      fi; \
	    elif grep -q "^FAIL  $$item " $(SPARE_SELFTEST)/$$name.log; then \
	      echo "selftest: failed as it must on $$name: $$(grep -h -m 1 "^FAIL  $$item " $(SPARE_SELFTEST)/$$name.log)"; \
	    else \
	      echo "selftest: $$item did not fail on $$name:" \
	           "$$(grep -h -m 1 -e "^PASS  $$item " -e '^FAIL  check could not run' $(SPARE_SELFTEST)/$$name.log)"; \
	      status=1; \
	    fi; \
	  done; \
	done; exit $$status

# =============================================================================
# Project checks, CI and sign-off
# =============================================================================

include scripts/targets/checks.mk
include scripts/power/reports.mk
include flow/handoff/handoff.mk
include scripts/records/records.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include eco/eco3/eco3.mk
include g15/g15.mk
include g15b/g15b.mk

SIGNOFF_CONFIG := signoff/fft_engine.toml
SIGNOFF_JOBS   ?= 6
SIGNOFF_ARGS   ?=
PYTHON         ?= python3

.PHONY: model-check unit-tests route-check route-check-selftest early ci released-layouts signoff xcheck

# Model, bank map and vectors; the bank map check must fail on a broken table
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_bank_map.py
	@mkdir -p $(BUILD)
	@if $(PYTHON) model/check_bank_map.py --break > $(BUILD)/bank_map_break.log 2>&1; then \
	  echo "bank map check passed a broken table"; exit 1; fi
	@grep -q "bank map check failed" $(BUILD)/bank_map_break.log \
	  || { echo "bank map check did not run on the broken table"; cat $(BUILD)/bank_map_break.log; exit 1; }
	@echo "bank map check fails on a broken table, as it must"
	$(PYTHON) model/gen_cases.py --check

unit-tests:
	$(PYTHON) tests/unit/lane/run_lane_test.py
	$(MAKE) -C tests/unit/reg_port test
	$(PYTHON) tests/unit/core/run_core_tests.py

xcheck:
	$(MAKE) -f scripts/xcheck/Makefile xcheck

# Router DRC and slack of the last stage, against signoff/pending
route-check: $(PNR_DIR)/$(ROUTED_STAGE).odb
	$(PYTHON) scripts/route/check_route.py $(PNR_DIR)/reports/$(ROUTED_STAGE).figures

route-check-selftest:
	@mkdir -p $(BUILD)/route
	@printf 'drc 3\nwiring_faults 0\nsetup_wns_ps -4.0\nhold_wns_ps 1.0\n' > $(BUILD)/route/bad.figures
	@if $(PYTHON) scripts/route/check_route.py $(BUILD)/route/bad.figures --pending /dev/null > $(BUILD)/route/bad.log; then \
	  echo "route check passed bad figures"; exit 1; fi
	@grep -q "^FAIL 3 router DRC violations" $(BUILD)/route/bad.log \
	  || { echo "route check did not judge the bad figures"; cat $(BUILD)/route/bad.log; exit 1; }
	@echo "route check fails on bad figures, as it must"

# Constraints and taps of the placed design
early: $(PNR_DIR)/7_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/7_placed.def --out $(BUILD)/signoff/early

# The test command: lock, design and bench of every configuration, and
# revision B's flow with its checks. The released layouts and the grade's
# rebuild in sign-off.
ci: model-check unit-tests xcheck eco1-sources eco3-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO1_DIR)/signoff/function
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO2_DIR)/signoff/function
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO3_DIR)/signoff/function
	$(MAKE) g15-function
	$(MAKE) g15b-ci

# The released layouts from 1.0 to 1.3 with their router, floorplan,
# equivalence and scan shift checks
released-layouts:
	$(MAKE) final
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-routed check-floorplan-selftest
	$(MAKE) route-check route-check-selftest
	$(MAKE) equiv scan-shift
	$(MAKE) eco1-checks
	$(MAKE) eco2-checks
	$(MAKE) eco3-checks

# The README's layout picture: routed cells coloured by unit, wires hidden,
# at full size and as the README copy
.PHONY: readme-picture
readme-picture: $(PNR_DIR)/final.def
	@test -n "$(PICTURE_RUN)" || { echo "set PICTURE_RUN to the run that made $<"; exit 1; }
	$(PYTHON) scripts/picture/layout_units.py --def $< --run $(PICTURE_RUN) \
	  $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  --output doc/images/layout_units_full.png --width 1600 \
	  --copy doc/images/layout_units.png --copy-width 800

# Everything from a clean checkout to GDS, the sign-off command and the own checks
signoff: ci
	$(MAKE) released-layouts
	$(MAKE) target-checks target-selftests clock-report power-reports power-reports-selftest
	$(MAKE) handoff handoff-selftest
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) eco1-signoff
	$(MAKE) eco2-signoff
	$(MAKE) eco3-signoff
	$(MAKE) scan-capture-all-releases
	$(MAKE) g15-signoff
	$(MAKE) g15b-signoff

# =============================================================================
# Housekeeping
# =============================================================================

clean-pnr:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/final.gds $(PNR_DIR)/logs \
	       $(PNR_DIR)/reports $(PNR_DIR)/images $(STAMPS)/$(PNR_DIR)
