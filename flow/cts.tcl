# =============================================================================
# cts.tcl: clock trees, repair behind the tree, legal placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 7_placed {slow fast}

set block [ord::get_db_block]

# Clock wires are estimated on the layer that carries the trunks, since the
# platform's default value is nearly three times M5's resistance
set_wire_rc -clock -layer $clock_wire_layer

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their bank registers, so their clock pins are taken off the
# tree while it is built and hung on the register tree afterwards
set sram_clock {}
foreach inst [macro_instances] {
    set pin [$inst findITerm $macro_clock_pin]
    dict set sram_clock $inst [$pin getNet]
    $pin disconnect
}

# =============================================================================
# Trees
# =============================================================================

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -no_gate_clones

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Nets that carry the same clock as the given one, through buffers only
proc buffered_copies {net} {
    set found [list $net]
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![is_buffer $inst]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
                    lappend found $output
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

# Each SRAM gets a buffer of its own beside the leaf of its clock that
# drives registers nearest to its clock pin, fed from that leaf's input.
# The SRAM then sees about the edge of its bank registers, and its pin load
# of 25 fF stays off their leaf.
set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
dict for {inst net} $sram_clock {
    set pin [$inst findITerm $macro_clock_pin]
    lassign [pin_center $pin] px py
    set best ""
    set best_distance 0
    foreach copy [buffered_copies $net] {
        set registers 0
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                incr registers
            }
        }
        set driver [net_driver_inst $copy]
        if {$registers == 0 || $driver eq "" || ![is_buffer $driver]} {
            continue
        }
        lassign [pin_center [$driver findITerm Y]] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no buffered register leaf of [$net getName] for [$inst getName]"
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$index"]
    set clock_net [odb::dbNet_create $block "sram_clock_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts [format "  %-48s beside %-28s on %s" [$inst getName] [$best getName] [$feed getName]]
    incr index
}
detailed_placement

# =============================================================================
# Repair behind the tree
# =============================================================================

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Setup first in LVT and RVT, with SLVT for what is left, then hold with its
# margin, then setup again for what the hold buffers took
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    unset_dont_use $slvt_cells
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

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
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/8_cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/8_cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/8_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew cap fanout} \
    > $report_dir/8_cts_hold_paths.rpt
report_clock_skew > $report_dir/8_cts_clock_skew.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

finish_stage 8_cts
