# =============================================================================
# bench.mk: testbench builds and runs in Verilator and Poppy
# =============================================================================

bench_default_goal := $(.DEFAULT_GOAL)

# -----------------------------------------------------------------------------
# Files and settings
# -----------------------------------------------------------------------------

BUILD          ?= build
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SIM_EXE        ?= poppy
VERILATOR_EXE  ?= verilator
RTL_FILES      ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BENCH_DIR      ?= $(BUILD)/bench
BENCH_TOP      ?= fft_engine_tb
BENCH_FILES    ?= tb/fft_engine_tb.sv
BENCH_MODELS   ?= sim/fakeram_256x64.v
BENCH_RUNS     ?= tests/bench/runs.txt
BENCH_LIMIT    ?= 40
BENCH_THREADS  ?= 2
BENCH_SEEDS    ?= 1 2 3

# The RTL instantiates the kit's clock gate under its LVT name; the run-time
# model is the RVT cell of the same drive, renamed, and is never committed.
BENCH_GATE_CELL ?= $(shell grep -o -m1 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' rtl/clock_gate.sv)
BENCH_GATE_KIT  := $(shell echo $(BENCH_GATE_CELL) | sed 's/_[A-Z]*$$/_R/')
BENCH_SEQ_LIB   ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CELL      := $(BENCH_DIR)/clock_gate_cell.v

BENCH_SOURCES   = $(RTL_FILES) $(BENCH_MODELS) $(BENCH_CELL) $(BENCH_FILES)
BENCH_LIST      := $(BENCH_DIR)/bench_files.f

VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                   -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

.PHONY: bench bench-build bench-random bench-poppy bench-poppy-random bench-poppy-verilate clean-bench

# -----------------------------------------------------------------------------
# Clock-gate cell model and file list
# -----------------------------------------------------------------------------

$(BENCH_CELL): rtl/clock_gate.sv $(BENCH_SEQ_LIB)
	@mkdir -p $(@D)
	@test -n "$(BENCH_GATE_CELL)" || { echo "no clock-gate cell named in rtl/clock_gate.sv"; exit 1; }
	@{ echo '`timescale 1ns/10ps'; \
	   sed -n '/^primitive altos_latch /,/^endprimitive/{p;/^endprimitive/q}' $(BENCH_SEQ_LIB); \
	   sed -n '/^module $(BENCH_GATE_KIT) /,/^endmodule/p' $(BENCH_SEQ_LIB) | sed 's/$(BENCH_GATE_KIT)/$(BENCH_GATE_CELL)/'; \
	 } > $@
	@grep -q 'module $(BENCH_GATE_CELL) ' $@ || { echo "cell $(BENCH_GATE_KIT) not found in $(BENCH_SEQ_LIB)"; exit 1; }

$(BENCH_LIST): $(BENCH_CELL) design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@

# -----------------------------------------------------------------------------
# Verilator, as the sign-off runs it
# -----------------------------------------------------------------------------

BENCH_VERILATOR := $(BENCH_DIR)/verilator/bench_tb

$(BENCH_VERILATOR): $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR_EXE) $(VERILATOR_FLAGS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	  -Mdir $(@D) -o bench_tb $(BENCH_SOURCES) > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/verilator_build.log | head -20; exit 1; }

bench-build: $(BENCH_VERILATOR)

bench: $(BENCH_VERILATOR)
	tests/bench/run.sh "$(BENCH_VERILATOR)" $(BENCH_DIR)/logs/verilator $(BENCH_RUNS) $(BENCH_LIMIT)

# Random and all-ones start states in every register and memory
BENCH_RANDOM := $(BENCH_DIR)/random/bench_tb

$(BENCH_RANDOM): $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR_EXE) $(VERILATOR_FLAGS) --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(@D) -o bench_tb $(BENCH_SOURCES) > $(BENCH_DIR)/random_build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/random_build.log | head -20; exit 1; }

bench-random: $(BENCH_RANDOM)
	@for seed in $(BENCH_SEEDS); do \
	  echo "random start, seed $$seed"; \
	  tests/bench/run.sh "$(BENCH_RANDOM) +verilator+rand+reset+2 +verilator+seed+$$seed" \
	    $(BENCH_DIR)/logs/random_$$seed $(BENCH_RUNS) 1000 || exit 1; \
	done
	@echo "start from all ones"
	tests/bench/run.sh "$(BENCH_RANDOM) +verilator+rand+reset+1" $(BENCH_DIR)/logs/ones $(BENCH_RUNS) 1000

# -----------------------------------------------------------------------------
# Poppy: four states, random two-state starts, and its Verilator interface
# -----------------------------------------------------------------------------

POPPY_SIM := $(SIM_EXE) sim --threads 1 --build-threads $(BENCH_THREADS) -nospecify --timescale 1ns/1ps

bench-poppy: $(BENCH_LIST)
	tests/bench/run.sh "$(POPPY_SIM) -f $(BENCH_LIST) --top $(BENCH_TOP)" \
	  $(BENCH_DIR)/logs/poppy $(BENCH_RUNS) 1000

bench-poppy-random: $(BENCH_LIST)
	@for seed in $(BENCH_SEEDS); do \
	  echo "two-state random start, seed $$seed"; \
	  tests/bench/run.sh "$(POPPY_SIM) -f $(BENCH_LIST) --top $(BENCH_TOP) --two-state=random:$$seed --two-state-module fft_engine" \
	    $(BENCH_DIR)/logs/poppy_random_$$seed $(BENCH_RUNS) 1000 || exit 1; \
	done

BENCH_POPPY_VERILATE := $(BENCH_DIR)/poppy_verilate/bench_tb

$(BENCH_POPPY_VERILATE): $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(SIM_EXE) verilate $(VERILATOR_FLAGS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	  -Mdir $(@D) -o bench_tb $(BENCH_SOURCES) > $(BENCH_DIR)/poppy_verilate_build.log 2>&1 \
	  || { grep -i -E 'error' $(BENCH_DIR)/poppy_verilate_build.log | head -20; exit 1; }

bench-poppy-verilate: $(BENCH_POPPY_VERILATE)
	tests/bench/run.sh "$(BENCH_POPPY_VERILATE)" $(BENCH_DIR)/logs/poppy_verilate $(BENCH_RUNS) 1000

clean-bench:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/random $(BENCH_DIR)/poppy_verilate $(BENCH_DIR)/logs

.DEFAULT_GOAL := $(if $(bench_default_goal),$(bench_default_goal),bench)
