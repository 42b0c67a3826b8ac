# =============================================================================
# final.tcl: checks and final views of the 1.3 layout
# =============================================================================

source [file join [file dirname [info script]] .. eco2 spare_common.tcl]

read_clocked_stage 23_route
set block [ord::get_db_block]
set report_dir [file join $results_dir reports]

# No cell moved, so nothing is filled again
global_connect
check_placement

detailed_route -check_only -output_drc $report_dir/24_final_drc.rpt
set drc_count [route_violations $report_dir/24_final_drc.rpt]
set wiring_faults [check_wiring]

# The database and DEF are written before extraction, which drops the
# router's patches
write_stage 24_final
write_def [file join $results_dir final.def]
write_verilog -remove_cells [physical_only_cells] [file join $results_dir final.v]

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/24_final_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/24_final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/24_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/24_final_hold_paths.rpt

# Paths of the fix: into and out of the sample flops, and into the flags
set fix_pins {}
foreach flop {spare_k36_sdf_0 spare_k36_sdf_1 spare_k36_sdf_2 spare_k38_sdf_0 spare_k38_sdf_1 spare_k38_sdf_2} {
    lappend fix_pins [get_pins $flop/D]
}
report_checks -to $fix_pins -path_delay min_max -group_path_count 12 -format end \
    > $report_dir/24_final_fix_ends.rpt
report_checks -through [get_nets eco3_none] -path_delay max -format full_clock -fields {slew cap fanout} \
    >> $report_dir/24_final_fix_ends.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

stage_figures 24_final [list drc $drc_count wiring_faults $wiring_faults]

if {$drc_count > 0} {
    error "final: $drc_count router violations are left"
}
