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

# -----------------------------------------------------------------------------
# Layout only
# -----------------------------------------------------------------------------

# scan_en is timed on clk here in both modes at once, so its way to the
# reg_clk flops falls under the crossing bound after the clk tree's latency.
# Neither sign-off mode has that path, since each holds scan_en by case
# analysis; left in, it would stop repair of the real paths behind it.
set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
