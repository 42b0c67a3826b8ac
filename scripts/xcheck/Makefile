# =============================================================================
# Makefile: four-state reset simulation of fft_engine
# =============================================================================

ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE       := $(ROOT)/scripts/xcheck
BUILD      ?= $(ROOT)/build
XCHECK     := $(abspath $(BUILD))/xcheck
SEED       ?= 1
CASES      ?= $(ROOT)/tests/cases
CASE_FILES := $(foreach name,one30 len16_fwd len20_inv,$(foreach part,cfg in out,$(CASES)/$(name)_$(part).hex))

include $(ROOT)/tools/simulate.mk

# packages first, then the units and the SRAM model
RTL_DIR    ?= $(ROOT)/rtl
RTL        := $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
MODELS     := $(ROOT)/sim/fakeram_256x64.v

# The kit models its clock gate in its RVT cell file only, so a copy under
# the LVT names is made in the build folder.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELLS     := $(XCHECK)/seq_lvt_cells.v

.PHONY: xcheck xcheck-selftest
.DELETE_ON_ERROR:

xcheck: $(XCHECK)/xcheck.log

$(CELLS): $(KIT_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# The cell file comes last because it sets its own time scale.
$(XCHECK)/xcheck.f: $(RTL) $(MODELS) $(HERE)/xcheck_tb.sv $(CELLS)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

# The run passes on exit code 0 with XCHECK PASS as its last line.
$(XCHECK)/xcheck.log: $(XCHECK)/xcheck.f $(ROOT)/tools/simulate.mk $(CASE_FILES)
	@$(call simulate,$<,xcheck_tb,$(SEED),$@.run,+cases=$(CASES)) || { tail -n 20 $@.run; echo "xcheck: FAIL"; exit 1; }
	@tail -n 1 $@.run | grep -qx 'XCHECK PASS' || { tail -n 20 $@.run; echo "xcheck: FAIL"; exit 1; }
	@mv $@.run $@
	@tail -n 2 $@

# The check must fail with the register reset left out, and with both left
# out. The core reset alone may be left out, since the register reset also
# resets the core. It must also fail on one expected output bit inverted.
xcheck-selftest: $(XCHECK)/xcheck.f $(CASE_FILES)
	@for args in '+reg_reset_ns=0' '+core_reset_ns=0 +reg_reset_ns=0'; do \
	  if $(call simulate,$<,xcheck_tb,$(SEED),$(XCHECK)/selftest.log,+cases=$(CASES) $$args); then \
	    echo "xcheck-selftest: no failure with $$args"; exit 1; \
	  fi; \
	  grep -q '^UNKNOWN' $(XCHECK)/selftest.log || { tail -n 20 $(XCHECK)/selftest.log; exit 1; }; \
	  echo "xcheck-selftest: failed as it must with $$args"; \
	done
	@if $(call simulate,$<,xcheck_tb,$(SEED),$(XCHECK)/selftest.log,+cases=$(CASES) +flip_expected); then \
	  echo "xcheck-selftest: no failure with +flip_expected"; exit 1; \
	fi
	@grep -q '^WRONG .*expected' $(XCHECK)/selftest.log || { tail -n 20 $(XCHECK)/selftest.log; exit 1; }
	@echo "xcheck-selftest: failed as it must with +flip_expected"
