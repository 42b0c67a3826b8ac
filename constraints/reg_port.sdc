# =============================================================================
# reg_port.sdc: register port budgets on reg_clk
# =============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival reg_clk]

set_input_delay  {*}$outside -max 2000.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -min 0.0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2000.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0    [get_ports {reg_ack reg_rdata[*]}]
