# =============================================================================
# scan.sdc: scan and test port budgets on clk
# =============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A fifth of the period outside, in every mode
set scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out[*]]
