# =============================================================================
# clocks_func.sdc: core and register-port clocks, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 740.7  [get_ports clk]
create_clock -name reg_clk -period 4000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# clk and reg_clk are asynchronous. Every crossing ends in a synchronizer or is a
# held bus qualified by one, so its delay is bounded to one core period.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Status and done events from the core to the register port take the same bound.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation, and the synchronizer takes any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The held configuration bus and its toggle have no hold relation to clk either.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
