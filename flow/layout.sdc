# =============================================================================
# layout.sdc: layout-only exception to the flow constraints
# =============================================================================

# The flow constraints time scan_en on clk in both modes at once. Its way to
# reg_clk registers then falls under the crossing bound after the clk tree's
# latency, a path that neither mode has, since each holds scan_en by case
# analysis. Left in, it is the worst end, and repair of the real paths stops
# behind it.
set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
