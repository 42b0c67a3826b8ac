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

# In shift every scan flop loads its scan input, so a functional path between
# the two clocks captures nothing, and its hold check is removed. The two
# trees are not balanced to each other. The scan chain crosses once, from the
# reg_clk flops through the lockup latch to a clk flop's scan input, and that
# latch is left out of the first exception, so the crossing keeps its hold
# check. No chain crosses from clk to reg_clk.
set_false_path -hold -from [all_registers -clock reg_clk -edge_triggered] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [all_registers -clock reg_clk -edge_triggered -data_pins]
