# =============================================================================
# global_place.tcl: first global placement, before scan stitching
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 4_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
finish_stage 5_global_place
