# =============================================================================
# eco.tcl: last timing repair on the routed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_clocked_stage 10_detail_route

set block [ord::get_db_block]
set report_dir [file join $results_dir reports]

extract_parasitics -ext_model_file $rcx_rules -for_timing
set setup_before [scene_slack slow max]
set hold_before [scene_slack fast min]
puts "routed slack: setup $setup_before ps at SS, hold $hold_before ps at FF"

# =============================================================================
# Repair
# =============================================================================

# Masters and places of every cell, to find what the repair touched
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

set slack_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slack_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set touched_nets 0
if {$slack_setup < $eco_setup_margin || $slack_hold < $eco_hold_margin} {
    remove_fillers
    set before [cell_states]

    global_route -start_incremental
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_delay_cells
    repair_timing -setup -setup_margin $eco_setup_margin
    detailed_placement

    # Nets whose pins were added, moved or resized lose their wires, so that
    # the router lays them anew
    set nets [dict create]
    dict for {name state} [cell_states] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set touched_nets [dict size $nets]
    puts "ECO: $touched_nets nets rerouted"
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route \
        -output_drc $report_dir/11_eco_drc.rpt \
        -verbose 1
} else {
    puts "ECO: nothing violates, the routed database stands as it is"
    detailed_route -check_only -output_drc $report_dir/11_eco_drc.rpt
}

set drc_count [route_violations $report_dir/11_eco_drc.rpt]
puts "router violations: $drc_count"
set wiring_faults [check_wiring]

# =============================================================================
# Outputs
# =============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches
write_stage 11_eco
write_def [file join $results_dir final.def]
write_verilog -remove_cells [physical_only_cells] [file join $results_dir final.v]

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/11_eco_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/11_eco_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/11_eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/11_eco_hold_paths.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

stage_figures 11_eco [list drc $drc_count wiring_faults $wiring_faults rerouted_nets $touched_nets]

if {$drc_count > 0} {
    error "eco: $drc_count router violations are left"
}
