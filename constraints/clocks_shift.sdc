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
# the two clocks ends at a D pin that captures nothing, and its hold check is
# removed. The two trees are not balanced to each other. The chain crossing
# ends at a scan input behind the lockup latch and keeps its hold check.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks reg_clk] -to $scan_data_pins
set_false_path -hold -from [get_clocks clk] -to $scan_data_pins
