# =============================================================================
# clocks_func.sdc: clocks of the 1.5 GHz grade, functional mode
# =============================================================================

# The grade runs the core clock at 1.5 GHz at SS, 0.63 V, 100 C. The register
# port, its uncertainty floor and the driver are those of the released engine.
create_clock -name clk     -period 666.6  [get_ports clk]
create_clock -name reg_clk -period 4000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]

# clk and reg_clk are asynchronous. Every crossing ends in a synchronizer or
# is a held bus qualified by one, and its delay stays bounded to one core
# period, now the grade's.
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous clocks have no hold relation, and the synchronizer takes any
# arrival; the held configuration bus and its toggle have none to clk either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
