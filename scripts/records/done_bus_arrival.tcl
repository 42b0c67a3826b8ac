# =============================================================================
# done_bus_arrival.tcl: arrival of each done bus bit at its capture
# =============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_clocked_stage $::env(ARRIVAL_STAGE)
extract_parasitics -ext_model_file $rcx_rules -for_timing

# Launch at the sequencer's bus flop, latest arrival at the register side's
# data pin at the slow corner; a bit with no path there is left out
proc arrival {from to delay corner} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner]
    if {[llength $ends] == 0} {
        return "none"
    }
    return [format %.1f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
}

set bits [list [list done_overflow {u_sequencer.done_overflow$_DFFE_PP_}]]
for {set bit 0} {$bit < 6} {incr bit} {
    lappend bits [list done_pass_overflow\[$bit\] "u_sequencer.done_pass_overflow\\\[$bit\\\]\$_DFF_P_"]
}
set endpoints [get_pins $::env(ARRIVAL_ENDPOINTS)]
puts [format "%-22s %-44s %10s" bit endpoint "SS max ps"]
foreach entry $bits {
    lassign $entry bit flop
    set launch [get_pins $flop/CLK]
    foreach endpoint $endpoints {
        set late [arrival $launch $endpoint max slow]
        if {$late eq "none"} {
            continue
        }
        puts [format "%-22s %-44s %10s" $bit [get_full_name $endpoint] $late]
    }
}
