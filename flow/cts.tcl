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

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return ""
}

# Arrival at the registers that drive the SRAM's inputs: the earliest at
# the fast corner, or the latest at the slow one
proc bank_register_arrival {inst {property arrival_min_rise}} {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && lib_pin_name != $::macro_clock_pin"]
    set found ""
    foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
        if {[get_property $cell ref_name] eq $::macro_master} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            set arrival [get_property $clock_pin $property]
            if {$found eq "" || ($property eq "arrival_min_rise" && $arrival < $found) ||
                ($property eq "arrival_max_rise" && $arrival > $found)} {
                set found $arrival
            }
        }
    }
    if {$found eq ""} {
        error "cts: no registers drive the inputs of $name"
    }
    return $found
}

# Offset of an SRAM's clock pin from its bank registers at the fast corner
proc sram_offset {inst} {
    set clock_pin [get_pins [$inst getName]/$::macro_clock_pin]
    return [expr {[bank_register_arrival $inst] - [get_property $clock_pin arrival_min_rise]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM is clocked ahead of its bank registers by about sram_clock_offset
# at the fast corner, which moves the macro's 50 ps hold time onto the setup
# slack of those short paths. A buffer of its own at the pin keeps the pin's
# 25 fF off the tree. It is fed from a net of the SRAM's gated tree driven
# within sram_feed_distance of the pin: each such net is tried, and the one
# whose offset, timed at the pin, comes nearest the target is kept.
# Only buffers are followed from the gate's output, so the SRAM is never
# clocked behind a finer gate. Longer branches slowed the registers behind
# the tapped nets: at 150 um a port register fell 98 ps behind the mean.
set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
set dbu [$block getDbUnitsPerMicron]
dict for {inst net} $sram_clock {
    set pin [$inst findITerm $macro_clock_pin]
    lassign [pin_center $pin] px py

    # The buffer stands at the row's inner edge below or above the pin, since
    # the row and its channels take no cells
    set macro_box [$inst getBBox]
    set core_box [$block getCoreArea]
    if {[$macro_box yMin] > ([$core_box yMin] + [$core_box yMax]) / 2} {
        set py [$macro_box yMin]
    } else {
        set py [$macro_box yMax]
    }
    set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$index"]
    set clock_net [odb::dbNet_create $block "sram_clock_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]

    set best ""
    set best_offset 0
    foreach copy [buffered_copies $net] {
        set driver [net_driver_pin $copy]
        set driver_inst [$block findInst [file dirname $driver]]
        lassign [pin_center [$driver_inst findITerm [file tail $driver]]] dx dy
        set distance [expr {double(abs($dx - $px) + abs($dy - $py)) / $dbu}]
        if {$distance > $sram_feed_distance} {
            continue
        }
        $input connect $copy
        estimate_parasitics -placement
        set offset [sram_offset $inst]
        $input disconnect
        if {$best eq "" || abs($offset - $sram_clock_offset) < abs($best_offset - $sram_clock_offset)} {
            set best $copy
            set best_offset $offset
        }
    }
    if {$best eq ""} {
        error "cts: no clock net of [$net getName] is driven within $sram_feed_distance um of [$inst getName]"
    }
    $input connect $best
    puts [format "  %-48s on %-36s offset %5.1f ps" [$inst getName] [$best getName] $best_offset]
    incr index
}
estimate_parasitics -placement
detailed_placement

# =============================================================================
# Repair behind the tree
# =============================================================================

# Repair leaves the tree as built. Left free, hold repair downsized the leaf
# buffers above the north row's bank registers to delay them behind their
# SRAMs, and a port register fell 52 ps behind the mean at SS.
set tree_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] ||
        ([string match BUF* $master] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK")} {
        $inst setDoNotTouch 1
        lappend tree_cells $inst
    }
}
puts "tree cells kept from repair: [llength $tree_cells]"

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
    swap_failing_paths_to_slvt $slvt_path_count
    repair_timing -setup -setup_margin $setup_margin
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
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

# SRAM clock offset from the earliest bank register at FF and the latest at
# SS, and the slew at the SRAM's clock pin
set offsets [open $report_dir/8_cts_sram_clock.rpt w]
puts $offsets [format "%-48s %8s %8s %8s %8s" sram offset_ff offset_ss slew_ss feed_ss]
set smallest_offset ""
foreach inst [macro_instances] {
    set clock_pin [get_pins [$inst getName]/$macro_clock_pin]
    set offset_fast [expr {[bank_register_arrival $inst arrival_min_rise] - \
        [get_property $clock_pin arrival_min_rise]}]
    set offset_slow [expr {[bank_register_arrival $inst arrival_max_rise] - \
        [get_property $clock_pin arrival_max_rise]}]
    set slew [get_property $clock_pin slew_max]
    set buffer [[[$inst findITerm $macro_clock_pin] getNet] getITerms]
    set feed_slew 0.0
    foreach iterm $buffer {
        if {[$iterm isOutputSignal]} {
            set feed_slew [get_property [get_pins [[$iterm getInst] getName]/A] slew_max]
        }
    }
    puts $offsets [format "%-48s %8.1f %8.1f %8.1f %8.1f" [$inst getName] $offset_fast $offset_slow $slew $feed_slew]
    if {$smallest_offset eq "" || $offset_fast < $smallest_offset} {
        set smallest_offset $offset_fast
    }
}
close $offsets
puts "smallest SRAM clock offset at FF: [format %.1f $smallest_offset] ps"
if {$smallest_offset < $sram_offset_floor} {
    error "cts: an SRAM is clocked [format %.1f $smallest_offset] ps ahead of its bank registers, under $sram_offset_floor ps"
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

finish_stage 8_cts
