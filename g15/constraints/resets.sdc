# =============================================================================
# resets.sdc: asynchronous reset inputs of the 1.5 GHz grade
# =============================================================================

# Both resets reach only the clear pins of reset synchronizers, which retime
# their release; the bound that keeps those wires short is the grade's period.
set_max_delay 666.6 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 666.6 -ignore_clock_latency -from [get_ports reg_rst_n]

# An asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
