# =============================================================================
# derate.sdc: on-chip variation derates, every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# SRAM
# -----------------------------------------------------------------------------

# The SRAM has a typical view only, so its delay takes 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
