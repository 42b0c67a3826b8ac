# =============================================================================
# func.sdc: functional mode of the 1.5 GHz grade
# =============================================================================

# The grade's clocks and reset bounds, with the released engine's derate,
# boundary, stream, register-port and scan budgets
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc
source $sdc_dir/../../constraints/derate.sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
source $sdc_dir/../../constraints/boundary.sdc
source $sdc_dir/../../constraints/stream.sdc
source $sdc_dir/../../constraints/reg_port.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/../../constraints/scan.sdc
