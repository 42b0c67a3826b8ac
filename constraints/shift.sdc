# =============================================================================
# shift.sdc: scan shift mode constraints
# =============================================================================

set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks_shift.sdc
source $sdc_dir/derate.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift holds scan_en high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole test, so the reset synchronizers are held released.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

source $sdc_dir/boundary.sdc
source $sdc_dir/stream.sdc
source $sdc_dir/reg_port.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/scan.sdc
