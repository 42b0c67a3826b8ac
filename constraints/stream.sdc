# =============================================================================
# stream.sdc: input and output stream budgets on clk
# =============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Input stream, west edge
# -----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 300.0 [get_ports {in_valid in_first in_data[*]}]
set_input_delay  {*}$outside -min 0.0   [get_ports {in_valid in_first in_data[*]}]
set_output_delay {*}$outside -max 300.0 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0   [get_ports in_ready]

# -----------------------------------------------------------------------------
# Output stream, east edge
# -----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 370.0 [get_ports out_ready]
set_input_delay  {*}$outside -min 0.0   [get_ports out_ready]
set_output_delay {*}$outside -max 370.0 [get_ports {out_valid out_first out_data[*]}]
set_output_delay {*}$outside -min 0.0   [get_ports {out_valid out_first out_data[*]}]
