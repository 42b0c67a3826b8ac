# =============================================================================
# route.tcl: incremental routing of the nets that the fix touched
# =============================================================================

source [file join [file dirname [info script]] .. eco2 spare_common.tcl]

read_clocked_stage 22_edit
set block [ord::get_db_block]
set report_dir [file join $results_dir reports]

set handle [open [file join $results_dir touched_22_edit.txt]]
set nets {}
foreach name [lsort -unique [split [string trim [read $handle]] \n]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name"
    }
    lappend nets $net
}
close $handle

# The incremental router takes the nets changed in its own session, so each
# net loses its wires and is cut from one pin and joined again once it has
# started. A tie net whose spares were all taken keeps only its driver.
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
        continue
    }
    set inst [$iterm getInst]
    set net_kept [$net isDoNotTouch]
    set inst_kept [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
    $net setDoNotTouch $net_kept
}
global_route -end_incremental
puts "route: [llength $nets] nets laid again"

detailed_route \
    -output_drc $report_dir/23_route_drc.rpt \
    -verbose 1

set drc_count [route_violations $report_dir/23_route_drc.rpt]
puts "router violations: $drc_count"
set wiring_faults [check_wiring]

write_stage 23_route

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max
report_worst_slack -min

stage_figures 23_route [list drc $drc_count wiring_faults $wiring_faults nets_laid [llength $nets]]

if {$drc_count > 0} {
    error "route: $drc_count router violations are left"
}
