# =============================================================================
# Makefile: build flow of fft_engine
# =============================================================================

BUILD       ?= build
TOOLS_MK    ?= tools/tools.mk

include $(TOOLS_MK)

PNR_DIR     := $(BUILD)/pnr
PNR_THREADS ?= 8
STAMPS      := $(PNR_DIR)/stamps
OPENROAD    ?= openroad

.PHONY: all pnr place floorplan pictures figures check-floorplan check-floorplan-selftest clean-pnr FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: pnr

# =============================================================================
# Content stamps
# =============================================================================

# A stamp changes only when the content of its file does, so the stages below
# rerun on changed content and never on a newer date alone.
stamp = $(STAMPS)/$(1).md5

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# =============================================================================
# Layout stages
# =============================================================================

FLOW_COMMON := $(call stamp,flow/common.tcl) $(call stamp,flow/settings.tcl)

# The flow constraints source the mode files, so each of those counts too;
# timing first steers the layout at global placement
SDC_STAMPS  := $(call stamp,$(SYNTH_SDC)) $(foreach file,$(SDC_FILES),$(call stamp,$(file)))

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
                            $(call stamp,$(SYNTH_NETLIST)) $(call stamp,$(SYNTH_SDC))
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

floorplan: $(PNR_DIR)/3_taps.odb
place: $(PNR_DIR)/7_placed.odb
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

pictures: $(foreach stage,$(STAGE_NAMES),$(PNR_DIR)/images/$(stage).png)

# One line a stage: run time, peak memory, cells, utilization, slack, SLVT
STAGE_SCRIPTS := floorplan power_grid taps scan_swap global_place scan_stitch timing_place

figures: place
	@printf '%-16s %9s %9s %8s %8s %9s %6s\n' stage time_s peak_MB cells util_pct wns_ps slvt
	@for pair in $(join $(addsuffix :,$(STAGE_NAMES)),$(STAGE_SCRIPTS)); do \
	  stage=$${pair%%:*}; script=$${pair#*:}; \
	  awk -v stage=$$stage ' \
	    FILENAME ~ /time$$/ && /Elapsed/ { n = split($$NF, t, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + t[i] } \
	    FILENAME ~ /time$$/ && /Maximum resident/ { mb = $$NF / 1024 } \
	    FILENAME ~ /figures$$/ { f[$$1] = $$2 } \
	    END { printf "%-16s %9.1f %9.0f %8s %8s %9s %6s\n", stage, s, mb, f["cells"], f["utilization"], \
	          f["setup_wns_ps"], f["slvt_pct"] }' \
	    $(PNR_DIR)/logs/$$script.time $(PNR_DIR)/reports/$$stage.figures; \
	done

# =============================================================================
# Floorplan and scan checks
# =============================================================================

CHECK_DEF    ?= $(PNR_DIR)/7_placed.def
CHECK_CHAINS ?= $(PNR_DIR)/scan_chains.txt
CHECK_FLOW   ?= flow/settings.tcl
CHECK_STAGE  ?= placed

check-floorplan: $(PNR_DIR)/7_placed.odb
	@CHECK_DEF=$(CHECK_DEF) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_SETTINGS=$(CHECK_FLOW) \
	  CHECK_STAGE=$(CHECK_STAGE) PNR_DIR=$(PNR_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Each case breaks one rule in a copy of the inputs, and the check must fail on it
SELFTEST     := $(PNR_DIR)/selftest
SRAM_MASTER  := fakeram_256x64

check-floorplan-selftest: $(PNR_DIR)/7_placed.odb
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
	done; exit $$status

# =============================================================================
# Housekeeping
# =============================================================================

clean-pnr:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/logs $(PNR_DIR)/reports \
	       $(PNR_DIR)/images $(STAMPS)
