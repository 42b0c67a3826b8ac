# =============================================================================
# detail_route.tcl: fill, detailed routes, routed netlist
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_clocked_stage 9_global_route

set report_dir [file join $results_dir reports]

# =============================================================================
# Fill
# =============================================================================

# Fill goes in ahead of the router, because the decap cells carry M1 shapes
# that would break spacing to finished wires
filler_placement $fill_cells
global_connect
check_placement

# =============================================================================
# Routes
# =============================================================================

detailed_route \
    -output_drc $report_dir/10_detail_route_drc.rpt \
    -verbose 1

set drc_count [route_violations $report_dir/10_detail_route_drc.rpt]
puts "router violations: $drc_count"
set wiring_faults [check_wiring]

# The database and DEF are written before extraction, which drops the
# router's patches
write_stage 10_detail_route
write_verilog -remove_cells [physical_only_cells] [file join $results_dir 10_detail_route.v]

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/10_detail_route_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/10_detail_route_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/10_detail_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/10_detail_route_hold_paths.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

stage_figures 10_detail_route [list drc $drc_count wiring_faults $wiring_faults]

if {$drc_count > 0} {
    error "detail_route: $drc_count router violations are left"
}
