# =============================================================================
# resets.sdc: asynchronous reset inputs
# =============================================================================

# rst_n is asserted asynchronously and reaches only the clear pins of reset
# synchronizers, which retime its release. The bound keeps those wires short.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]
# reg_rst_n reaches only reset synchronizers too, in both domains.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports reg_rst_n]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
