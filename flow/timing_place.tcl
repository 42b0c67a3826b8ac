# =============================================================================
# timing_place.tcl: design repair, setup repair and detailed placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 6_scan_stitch

# =============================================================================
# Port buffers
# =============================================================================

# Every input that switches reaches its logic through a buffer at its pin.
# Synthesis left some inputs on gates (out_ready, rst_n), and buffers put in
# by buffer_ports are the ones that later repairs keep.
buffer_ports -inputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Clocks are still ideal, so only setup is repaired here, first in LVT and
# RVT alone and then with SLVT for what is left
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    swap_failing_paths_to_slvt $slvt_path_count
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement

# Legalizing can cost a few picoseconds, which a last round wins back
estimate_parasitics -placement
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
}
check_placement

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set report_dir [file join $results_dir reports]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/7_placed_setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary \
    > $report_dir/7_placed_setup_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/7_placed_setup_paths.rpt

# Worst paths of each interface
set macro_cells [get_cells -filter "ref_name == $macro_master" *]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set interfaces $report_dir/7_placed_interfaces.rpt
file delete $interfaces
foreach {label option objects} [list \
        "SRAM read" -through $macro_outputs \
        "SRAM write" -to $macro_inputs \
        "inputs" -from [all_inputs -no_clocks] \
        "outputs" -to [all_outputs]] {
    set handle [open $interfaces a]
    puts $handle "# $label"
    close $handle
    report_checks -path_delay max $option $objects -group_path_count 3 -format summary >> $interfaces
}

report_tns
report_worst_slack -max
report_design_area

finish_stage 7_placed

# =============================================================================
# Congestion probe
# =============================================================================

# A global route of the saved placement shows where routing will crowd, and
# its routes are not kept
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/7_placed_congestion.rpt
