# =============================================================================
# hold_causes.tcl: what each end behind hold cells lacks, and why
# =============================================================================

# Every far end of a hold cell chain (the classes of hold_buffers.tcl) is
# timed for hold at FF, one corner loaded, with the flow's constraints and
# propagated clocks: on extracted wires for a routed stage, on the router's
# or the placer's estimate before. For the worst hold path to the end it
# writes one line: the launch and capture clock arrivals, the clock gate
# above each register, the hold check's margin, the data delay from the
# launch clock pin with and without the hold cells on the path, and the
# slack. The slack without the hold cells splits into
#
#   slack_bare = (launch - capture) + bare_delay - margin - uncertainty
#
# so that an end that needs its cells because of the tree (capture later
# than launch) is told from one that needs them because its path is short.
# HOLD_STAGE names the stage, HOLD_CAUSES_OUT the table to write.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
# HOLD_CAUSES_CORNERS loads more corners into the session, as the flow's
# repair stages do, to compare their hold timing with one corner's
set corners fast
if {[info exists ::env(HOLD_CAUSES_CORNERS)] && $::env(HOLD_CAUSES_CORNERS) ne ""} {
    set corners $::env(HOLD_CAUSES_CORNERS)
}
read_stage $stage $corners
set_propagated_clock [all_clocks]
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
    set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]
set routed [expr {[llength [$block getNets]] > 0 && [string match {1[01]_*} $stage]}]
if {$routed} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    set wires extracted
} elseif {[string match 9_* $stage]} {
    set_wire_rc -clock -layer $clock_wire_layer
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set wires placement
}

source [file join [file dirname [info script]] .. hold_classes.tcl]
set classes [hold_classes $block]
set ends [dict get $classes ends]

# Unit of a cell: the first level of its hierarchical name, or the set and
# bank of a bank, or top for cells of the top level
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^g_set\[(\d+)\]\.g_half\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.} $name]} {
        return bank
    }
    if {[regexp {^(g_lane\[\d+\]\.u_lane\.[^.]+)} $name -> unit]} {
        regsub {\[\d+\]} $unit {[*]} unit
        return $unit
    }
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(hold|rebuffer|split|sram_clock|clkbuf|spare|input|output)} $name -> prefix]} {
        return $prefix
    }
    return top
}

# The clock gate above a register's clock pin, through the tree's buffers
# and inverters, or the clock's root port
proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [$inst getName]
        }
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] ne "POWER"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name in {CLK clk}} {
            return $iterm
        }
    }
    return ""
}

set out [open $::env(HOLD_CAUSES_OUT) w]
puts $out "# hold causes of $stage at FF on $wires, corners loaded: $corners (ps)"
puts $out [join {class cells end start launch capture skew margin uncertainty bare_delay hold_delay slack slack_bare
                 start_unit end_unit launch_gate capture_gate} ","]
set timed 0
set untimed {}
# HOLD_CAUSES_LIMIT times only the first ends, for a quick look
set limit [expr {[info exists ::env(HOLD_CAUSES_LIMIT)] ? $::env(HOLD_CAUSES_LIMIT) : -1}]
dict for {end data} $ends {
    if {$limit >= 0 && $timed >= $limit} {
        break
    }
    lassign $end kind name
    if {$kind eq "port"} {
        set object [get_ports -quiet $name]
    } else {
        set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
        error "hold_causes: no timing object for $kind $name"
    }
    # a chain that ends at a gate input is timed through it to its worst end
    set corner_args [expr {[llength $corners] > 1 ? {-corner fast} : {}}]
    set path_ends [find_timing_paths -to $object -path_delay min -group_path_count 1 -endpoint_path_count 1 \
        {*}$corner_args]
    if {[llength $path_ends] == 0 && $kind eq "pin"} {
        set path_ends [find_timing_paths -through $object -path_delay min -group_path_count 1 \
            -endpoint_path_count 1 {*}$corner_args]
    }
    if {[llength $path_ends] == 0} {
        lappend untimed [list [dict get $data class] $name]
        continue
    }
    set path_end [lindex $path_ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        lappend untimed [list [dict get $data class] $name]
        continue
    }
    set points [$path_end points]
    set start_pin [[lindex $points 0] pin]
    set start_name [get_full_name $start_pin]
    set start_time [sta::time_sta_ui [[lindex $points 0] arrival]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set capture [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin [sta::time_sta_ui [$path_end margin]]
    # delay of the hold cells on the path, input pin to output pin
    set hold_delay 0.0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set cell [get_cells -of_objects $pin]
        if {$previous ne "" && [string match "${hold_prefix}*" [get_full_name $cell]] &&
            [get_property $pin direction] eq "output"} {
            set hold_delay [expr {$hold_delay + [sta::time_sta_ui [$point arrival]] - $previous}]
        }
        set previous [sta::time_sta_ui [$point arrival]]
    }
    # a register launches at its clock pin's early arrival, a port at its
    # input delay
    set launch_time $start_time
    set start_inst [$block findInst [get_full_name [get_cells -of_objects $start_pin]]]
    set launch_gate port
    set start_unit port
    if {$start_inst ne "NULL"} {
        set start_unit [unit_of [$start_inst getName]]
        set clock_pin [clock_iterm $start_inst]
        set launch_gate none
        if {$clock_pin ne ""} {
            set launch_gate [gate_of $clock_pin]
            set launch_time [get_property \
                [get_pins "[get_full_name [get_cells -of_objects $start_pin]]/[[$clock_pin getMTerm] getName]"] arrival_min_rise]
        }
    }
    set bare [expr {$arrival - $launch_time - $hold_delay}]
    set slack_bare [expr {$slack - $hold_delay}]
    # uncertainty less the common path credit (negative where the credit is
    # the larger)
    set uncertainty [expr {$required - $capture - $margin}]
    # the capture side is the path's own end, past the gate for a chain
    # that ends at a gate input
    set end_unit port
    set capture_gate port
    set end_inst [$block findInst [get_full_name [get_cells -quiet -of_objects [$path_end pin]]]]
    if {$end_inst ne "NULL"} {
        set end_unit [unit_of [$end_inst getName]]
        set clock_pin [clock_iterm $end_inst]
        set capture_gate [expr {$clock_pin eq "" ? "none" : [gate_of $clock_pin]}]
    }
    puts $out [join [list [dict get $data class] [dict get $data cells] $name $start_name \
        [format %.1f $launch_time] [format %.1f $capture] [format %.1f [expr {$capture - $launch_time}]] \
        [format %.1f $margin] [format %.1f $uncertainty] [format %.1f $bare] [format %.1f $hold_delay] [format %.1f $slack] \
        [format %.1f $slack_bare] $start_unit $end_unit $launch_gate $capture_gate] ","]
    incr timed
}
close $out
puts "hold causes of $stage: $timed ends timed, [llength $untimed] untimed"
set untimed_classes [dict create]
foreach item $untimed {
    dict lappend untimed_classes [lindex $item 0] [lindex $item 1]
}
dict for {class names} $untimed_classes {
    puts [format "  untimed %-12s %5d, such as %s" $class [llength $names] [lindex [lsort $names] 0]]
}
if {$timed == 0 && [dict size $ends] > 0} {
    puts "FAIL  hold causes: no end behind hold cells could be timed"
    exit 1
}
