# =============================================================================
# simulate.mk: simulator command for unit and four-state runs
# =============================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= 1

# $(call simulate,FILE_LIST,TOP,SEED,LOG[,PLUSARGS]) runs a testbench in four
# states. Paths in the list count from the list's own folder. Kit cell
# models run without their timing blocks. The exit code is the run's own,
# nonzero on a fatal error or a failed assertion.
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify \
           --timescale 1ns/1ps -F $(1) --top $(2) --seed $(3) +seed=$(3) $(5) > $(4) 2>&1
