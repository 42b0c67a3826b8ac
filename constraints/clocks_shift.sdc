# =============================================================================
# clocks_shift.sdc: scan shift clocks at 100 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives both clocks in phase during shift, so paths between them
# take a plain one-period setup check.
create_clock -name clk     -period 10000.0 [get_ports clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# In shift every flop loads its scan input, so the functional crossings carry
# nothing, and the one chain crossing passes a lockup latch that holds its
# data for half a period. The two clock trees are not balanced to each other.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The crossings from clk into the register port carry no scan data either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
