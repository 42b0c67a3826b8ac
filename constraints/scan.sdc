# =============================================================================
# scan.sdc: scan and test port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# A fifth of the launching clock's period outside, in every mode
set scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]

# -----------------------------------------------------------------------------
# Controls and chains on clk
# -----------------------------------------------------------------------------

set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]

set_input_delay  {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay  {*}$outside -min 0.0          $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Chain 7 on reg_clk
# -----------------------------------------------------------------------------

# Chain 7 starts on the register port's flops and crosses to clk once,
# through its lockup latch, so its input is timed against reg_clk.
set reg_scan_budget [expr {0.2 * [get_property [get_clocks reg_clk] period]}]
set_input_delay  {*}$outside_reg -max $reg_scan_budget [get_ports scan_in[7]]
set_input_delay  {*}$outside_reg -min 0.0          [get_ports scan_in[7]]
