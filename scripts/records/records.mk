# =============================================================================
# records.mk: layer XOR of two released layouts
# =============================================================================

BUILD           ?= build
PYTHON          ?= python3
GDS_XOR_A       ?= $(BUILD)/eco2/pnr/final.gds
GDS_XOR_B       ?=
GDS_XOR_OUT     ?= $(BUILD)/gds_xor
GDS_XOR_ALLOWED ?= M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6
GDS_XOR_THREADS ?= 4

.PHONY: gds-xor gds-xor-selftest

# A metal-only release may change the signal layers alone
gds-xor:
	@test -n "$(GDS_XOR_B)" || { echo "gds-xor: set GDS_XOR_B to the layout compared with $(GDS_XOR_A)"; exit 1; }
	@mkdir -p $(GDS_XOR_OUT)
	@$(PYTHON) scripts/records/gds_xor.py $(GDS_XOR_A) $(GDS_XOR_B) --allowed $(GDS_XOR_ALLOWED) \
	  --threads $(GDS_XOR_THREADS) --markers $(GDS_XOR_OUT)/xor.gds > $(GDS_XOR_OUT)/xor.rpt 2>&1; \
	  status=$$?; cat $(GDS_XOR_OUT)/xor.rpt; exit $$status

# The layout against itself and against a copy with one M3 shape removed
# must pass, and 1.1 against 1.2 must fail, because the spares added cells
GDS_XOR_SELFTEST := $(BUILD)/gds_xor_selftest

gds-xor-selftest:
	@mkdir -p $(GDS_XOR_SELFTEST)
	@$(PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shapes = layout.top_cell().shapes(layout.layer(30, 0)); shapes.erase(next(iter(shapes.each()))); \
	  layout.write(sys.argv[2])" $(BUILD)/eco2/pnr/final.gds $(GDS_XOR_SELFTEST)/m3_changed.gds
	@status=0; \
	for case in same:$(BUILD)/eco2/pnr/final.gds:0:'PASS  the files are equal' \
	            m3_changed:$(GDS_XOR_SELFTEST)/m3_changed.gds:0:'PASS  only allowed layers differ' \
	            eco1:$(BUILD)/eco1/pnr/final.gds:1:'FAIL  layers outside the allowed list differ'; do \
	  name=$${case%%:*}; rest=$${case#*:}; other=$${rest%%:*}; rest=$${rest#*:}; \
	  expected=$${rest%%:*}; verdict=$${rest#*:}; \
	  $(PYTHON) scripts/records/gds_xor.py $(BUILD)/eco2/pnr/final.gds $$other --allowed $(GDS_XOR_ALLOWED) \
	    --threads $(GDS_XOR_THREADS) > $(GDS_XOR_SELFTEST)/$$name.rpt 2>&1; \
	  result=$$?; \
	  if [ $$result = $$expected ] && grep -q "^$$verdict" $(GDS_XOR_SELFTEST)/$$name.rpt; then \
	    echo "gds-xor-selftest: $$name gives exit $$result as it must:" \
	         "$$(grep -h -e '^PASS' -e '^FAIL' $(GDS_XOR_SELFTEST)/$$name.rpt | cut -c1-160)"; \
	  else \
	    tail -n 5 $(GDS_XOR_SELFTEST)/$$name.rpt; \
	    echo "gds-xor-selftest: $$name gave exit $$result, not $$expected with '$$verdict'"; status=1; \
	  fi; \
	done; \
	rm -f $(GDS_XOR_SELFTEST)/m3_changed.gds; exit $$status

# =============================================================================
# Path classes of the 1.3 layout at the grade's clock
# =============================================================================

# The 1.3 sign-off run's parasitics are copied first, because a later run
# empties its folder; the copy stands in while the source is gone
GRADE_PATHS_OUT     ?= $(BUILD)/grade_paths
GRADE_PATHS_LAYOUT  ?= $(BUILD)/eco3/pnr/24_final.odb
GRADE_PATHS_SOURCE  ?= $(BUILD)/signoff/fft_engine_eco3/parasitics/SS.spef
GRADE_PATHS_SDC     ?= g15/constraints/func.sdc
GRADE_PATHS_THREADS ?= 4
GRADE_PATHS_SPEF    := $(GRADE_PATHS_OUT)/SS.spef

grade_paths_run = GRADE_LAYOUT=$(GRADE_PATHS_LAYOUT) GRADE_SPEF=$(GRADE_PATHS_SPEF) GRADE_SDC=$(1) \
                  PNR_DIR=$(GRADE_PATHS_OUT) PNR_THREADS=$(GRADE_PATHS_THREADS) \
                  $(PNR_EXE) -exit scripts/records/grade_paths.tcl > $(2) 2>&1

.PHONY: grade-paths grade-paths-selftest

$(GRADE_PATHS_SPEF): $(wildcard $(GRADE_PATHS_SOURCE))
	@test -f $(GRADE_PATHS_SOURCE) || { echo "grade-paths: no parasitics at $(GRADE_PATHS_SOURCE)"; exit 1; }
	@mkdir -p $(@D)
	cp $(GRADE_PATHS_SOURCE) $@

grade-paths: $(GRADE_PATHS_SPEF)
	@$(call grade_paths_run,$(GRADE_PATHS_SDC),$(GRADE_PATHS_OUT)/grade_paths.log) \
	  || { grep -h '^FAIL' $(GRADE_PATHS_OUT)/grade_paths.log || tail -n 20 $(GRADE_PATHS_OUT)/grade_paths.log; exit 1; }
	@sed -n '/^worst setup slack/,$$p' $(GRADE_PATHS_OUT)/grade_paths.log | tee $(GRADE_PATHS_OUT)/grade_paths.txt

# Constraints with the clocks alone leave the ports unconstrained, so the
# port classes find no path and the script must fail
grade-paths-selftest: $(GRADE_PATHS_SPEF)
	@mkdir -p $(GRADE_PATHS_OUT)/selftest
	@echo "source $(CURDIR)/g15/constraints/clocks_func.sdc" > $(GRADE_PATHS_OUT)/selftest/clocks_only.sdc
	@if $(call grade_paths_run,$(GRADE_PATHS_OUT)/selftest/clocks_only.sdc,$(GRADE_PATHS_OUT)/selftest/clocks_only.log); then \
	  echo "grade-paths-selftest: passed with the ports unconstrained"; exit 1; fi
	@grep -q '^FAIL  grade paths: no path in class' $(GRADE_PATHS_OUT)/selftest/clocks_only.log \
	  || { tail -n 5 $(GRADE_PATHS_OUT)/selftest/clocks_only.log; \
	       echo "grade-paths-selftest: failed, but not on an empty class"; exit 1; }
	@echo "grade-paths-selftest: failed as it must with the ports unconstrained:" \
	  "$$(grep -h '^FAIL' $(GRADE_PATHS_OUT)/selftest/clocks_only.log)"
	@if GRADE_PATH_COUNT=100 $(call grade_paths_run,$(GRADE_PATHS_SDC),$(GRADE_PATHS_OUT)/selftest/short_count.log); then \
	  echo "grade-paths-selftest: passed with a unit table of 100 paths a group"; exit 1; fi
	@grep -q '^FAIL  grade paths: the unit table counts' $(GRADE_PATHS_OUT)/selftest/short_count.log \
	  || { tail -n 5 $(GRADE_PATHS_OUT)/selftest/short_count.log; \
	       echo "grade-paths-selftest: failed, but not on the endpoint count"; exit 1; }
	@echo "grade-paths-selftest: failed as it must with 100 paths a group:" \
	  "$$(grep -h '^FAIL' $(GRADE_PATHS_OUT)/selftest/short_count.log)"

# =============================================================================
# Hold causes
# =============================================================================

# Every end behind hold cells of a stage, timed for hold at FF with one
# corner loaded: launch and capture arrivals, gates, the data delay without
# the cells and the slack without them (specification, section 18.1)
HOLD_CAUSES_STAGE ?= $(ROUTED_STAGE)
HOLD_CAUSES_TABLE  = $(PNR_DIR)/reports/$(HOLD_CAUSES_STAGE)_hold_causes.csv

.PHONY: hold-causes hold-causes-grade

hold-causes: $(PNR_DIR)/$(HOLD_CAUSES_STAGE).odb
	@mkdir -p $(PNR_DIR)/reports
	@HOLD_STAGE=$(HOLD_CAUSES_STAGE) HOLD_CAUSES_OUT=$(HOLD_CAUSES_TABLE) PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
	  PNR_SDC=$(SYNTH_SDC) $(PNR_EXE) -exit scripts/records/hold_causes.tcl > $(PNR_DIR)/logs/hold_causes.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/hold_causes.log; exit 1; }
	@grep -h '^hold causes of' $(PNR_DIR)/logs/hold_causes.log
	@$(PYTHON) scripts/records/hold_causes_summary.py $(notdir $(BUILD))=$(HOLD_CAUSES_TABLE)

# 1.0's final layout against the grade's
hold-causes-grade:
	$(MAKE) hold-causes
	$(MAKE) g15-hold-causes
	$(PYTHON) scripts/records/hold_causes_summary.py 1.0=$(PNR_DIR)/reports/$(ROUTED_STAGE)_hold_causes.csv \
	  grade=$(G15_PNR)/reports/$(ROUTED_STAGE)_hold_causes.csv
