# =============================================================================
# boundary.sdc: port drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load 10.0 [all_outputs]
