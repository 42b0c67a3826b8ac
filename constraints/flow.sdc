# =============================================================================
# flow.sdc: layout constraints covering both modes
# =============================================================================

# Functional clocks and budgets with scan_en and test_mode left free, so that
# placement and repair see the shift paths too. Sign-off holds both pins in
# each mode by case analysis.
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks_func.sdc
source $sdc_dir/derate.sdc
source $sdc_dir/boundary.sdc
source $sdc_dir/stream.sdc
source $sdc_dir/reg_port.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/scan.sdc
