# =============================================================================
# flow.sdc: layout constraints of the 1.5 GHz grade, both modes at once
# =============================================================================

# Functional clocks and budgets with scan_en and test_mode left free, so that
# placement and repair see the shift paths too; sign-off holds both pins in
# each mode by case analysis
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks_func.sdc
source $sdc_dir/../../constraints/derate.sdc
source $sdc_dir/../../constraints/boundary.sdc
source $sdc_dir/../../constraints/stream.sdc
source $sdc_dir/../../constraints/reg_port.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/../../constraints/scan.sdc

# scan_en is timed on clk here in both modes at once; neither sign-off mode
# has its way to the reg_clk flops, which would stop repair of real paths
set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
