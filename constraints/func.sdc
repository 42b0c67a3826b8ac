# =============================================================================
# func.sdc: functional mode constraints
# =============================================================================

set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks_func.sdc
source $sdc_dir/derate.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan is off in functional operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, so the reset synchronizers run.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

source $sdc_dir/boundary.sdc
source $sdc_dir/stream.sdc
source $sdc_dir/reg_port.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/scan.sdc
