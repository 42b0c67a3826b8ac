# =============================================================================
# fill.tcl: fill of the gaps left by the spares, final views
# =============================================================================

source [file join [file dirname [info script]] spare_common.tcl]

read_clocked_stage 20_route
set block [ord::get_db_block]
set report_dir [file join $results_dir reports]

# The routes are laid, so only plain fill goes in: decap cells carry M1
# shapes that could meet the new wires
set plain_fill [lsearch -all -inline $fill_cells FILLER*]
filler_placement $plain_fill
global_connect
check_placement

detailed_route -check_only -output_drc $report_dir/21_fill_drc.rpt
set drc_count [route_violations $report_dir/21_fill_drc.rpt]
set wiring_faults [check_wiring]

# The database and DEF are written before extraction, which drops the
# router's patches
write_stage 21_fill
write_def [file join $results_dir final.def]
write_verilog -remove_cells [physical_only_cells] [file join $results_dir final.v]

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/21_fill_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/21_fill_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/21_fill_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/21_fill_hold_paths.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

stage_figures 21_fill [list drc $drc_count wiring_faults $wiring_faults]

if {$drc_count > 0} {
    error "fill: $drc_count router violations are left"
}
