# =============================================================================
# shift.sdc: scan shift mode of the 1.5 GHz grade
# =============================================================================

# Shift runs every clock at 100 MHz as in the released engine; only the reset
# bounds are the grade's
set sdc_dir [file dirname [info script]]
source $sdc_dir/../../constraints/clocks_shift.sdc
source $sdc_dir/../../constraints/derate.sdc
set_case_analysis 1 [get_ports {scan_en test_mode}]
source $sdc_dir/../../constraints/boundary.sdc
source $sdc_dir/../../constraints/stream.sdc
source $sdc_dir/../../constraints/reg_port.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/../../constraints/scan.sdc
