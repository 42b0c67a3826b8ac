# =============================================================================
# route.tcl: incremental routing of the changed nets
# =============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_clocked_stage 15_repair

set block [ord::get_db_block]
set report_dir [file join $results_dir reports]

# =============================================================================
# Nets to lay anew
# =============================================================================

# Every net of a new cell, and every start net whose pins an earlier stage
# changed
set names [dict create]
foreach name [new_cell_names 15_repair] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set names [$net getName] 1
        }
    }
}
foreach stage {12_cones 14_scan} {
    set handle [open [file join $results_dir touched_$stage.txt]]
    foreach name [split [string trim [read $handle]] \n] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $handle
}

set nets {}
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
    }
}

# The incremental router takes the nets changed in its own session, so each
# net is cut from one pin and joined again once it has started
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental
puts "route: [llength $nets] nets laid anew"

# =============================================================================
# Detailed routes
# =============================================================================

detailed_route \
    -output_drc $report_dir/16_route_drc.rpt \
    -verbose 1

set drc_count [route_violations $report_dir/16_route_drc.rpt]
puts "router violations: $drc_count"
set wiring_faults [check_wiring]

write_stage 16_route

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/16_route_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/16_route_hold_ends.rpt
report_worst_slack -max
report_worst_slack -min

stage_figures 16_route [list drc $drc_count wiring_faults $wiring_faults nets_rerouted [llength $nets]]

if {$drc_count > 0} {
    error "route: $drc_count router violations are left"
}
