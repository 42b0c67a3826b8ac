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
