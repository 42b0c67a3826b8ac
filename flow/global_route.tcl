# =============================================================================
# global_route.tcl: global routes, repair on routed estimates
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_clocked_stage 8_cts

set report_dir [file join $results_dir reports]
set congestion_report $report_dir/9_global_route_congestion.rpt

# =============================================================================
# Routes
# =============================================================================

# The router stops with an error on gcell edges that are short of tracks. It
# lists edges over the adjusted capacity that still have free tracks in the
# congestion report, and those are counted as the stage's overflow.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $congestion_report

proc congestion_overflow {path} {
    set overflow 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $handle
    return $overflow
}

puts "overflow over the adjusted capacity: [congestion_overflow $congestion_report] tracks"

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
estimate_parasitics -global_routing
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
global_route -end_incremental
check_placement
set overflow [congestion_overflow $congestion_report]
puts "overflow over the adjusted capacity after repair: $overflow tracks"

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology LEF has no antenna rules and the library no diode
# cell, so there is nothing to repair and the check must count zero
set antenna_violations [check_antennas]
if {$antenna_violations != 0} {
    error "global_route: $antenna_violations antenna violations"
}

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/9_global_route_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/9_global_route_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/9_global_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/9_global_route_hold_paths.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

finish_stage 9_global_route 1 [list overflow_tracks $overflow antenna $antenna_violations]
