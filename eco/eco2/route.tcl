# =============================================================================
# route.tcl: incremental routing of the tie nets
# =============================================================================

source [file join [file dirname [info script]] spare_common.tcl]

read_clocked_stage 19_spares
set block [ord::get_db_block]
set report_dir [file join $results_dir reports]

# Tie nets, and the clock nets that took spare flops
set nets {}
foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]]} {
        lappend nets $net
    }
}
set handle [open [file join $results_dir spare_clock_nets.txt]]
foreach name [split [string trim [read $handle]] \n] {
    lappend nets [$block findNet $name]
}
close $handle

# The incremental router takes the nets changed in its own session, so each
# net is cut from one pin and joined again once it has started; the
# protection of spares and tie nets is lifted for that moment
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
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
puts "route: [llength $nets] tie and clock nets laid"

detailed_route \
    -output_drc $report_dir/20_route_drc.rpt \
    -verbose 1

set drc_count [route_violations $report_dir/20_route_drc.rpt]
puts "router violations: $drc_count"
set wiring_faults [check_wiring]

write_stage 20_route

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max
report_worst_slack -min

stage_figures 20_route [list drc $drc_count wiring_faults $wiring_faults nets_laid [llength $nets]]

if {$drc_count > 0} {
    error "route: $drc_count router violations are left"
}
