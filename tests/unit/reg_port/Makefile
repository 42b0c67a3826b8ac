# =============================================================================
# Makefile: register port unit tests
# =============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE    := $(ROOT)/tests/unit/reg_port
BUILD   := $(ROOT)/build/reg
SEEDS   ?= 1 2 3 4 5 6 7 8

include $(ROOT)/tools/simulate.mk

BENCHES := reg_port_tb reset_sync_tb
RUNS    := $(foreach bench,$(BENCHES),$(foreach seed,$(SEEDS),$(BUILD)/$(bench).$(seed).log))
SOURCES := $(wildcard $(ROOT)/rtl/sync_2ff.sv $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/reg_port.sv $(HERE)/*.sv $(HERE)/*.f)

.PHONY: test clean
.DELETE_ON_ERROR:

test: $(RUNS)
	@echo "register port unit tests: $(words $(RUNS)) runs passed"

# A run passes on exit code 0 with TEST PASS as its last line.
$(BUILD)/%.log: $(SOURCES) $(ROOT)/tools/simulate.mk
	@mkdir -p $(@D)
	@$(call simulate,$(HERE)/$(basename $*).f,$(basename $*),$(patsubst .%,%,$(suffix $*)),$@.run) \
	  || { tail -n 20 $@.run; echo "FAIL $(basename $*) seed $(patsubst .%,%,$(suffix $*))"; exit 1; }
	@tail -n 1 $@.run | grep -qx 'TEST PASS' \
	  || { tail -n 20 $@.run; echo "FAIL $(basename $*) seed $(patsubst .%,%,$(suffix $*))"; exit 1; }
	@mv $@.run $@
	@echo "pass $(basename $*) seed $(patsubst .%,%,$(suffix $*))"

clean:
	rm -f $(BUILD)/*.log $(BUILD)/*.log.run
