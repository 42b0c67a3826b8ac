# =============================================================================
# gate_delays.tcl: clock gates delayed to the bank registers they write
# =============================================================================

# The tree stage sources this after the SRAM feeds. The bank registers sit
# behind a set gate and a gate of their own, and arrive at FF about 10 to
# 13 ps after the registers of line_in, which write them over short load
# paths that then took 840 hold cells. Each gate of gate_clock_delays gets
# the clock that brings the mean arrival of its registers nearest the bank
# registers': another net of the ungated tree within gate_delay_reach, or
# one of gate_delay_cells between its own net and its clock pin.

set block [ord::get_db_block]

proc clock_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Registers behind a gate, through the tree's buffers and the gates below
proc gated_registers {gate} {
    set registers {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach inst [clock_loads $net] {
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
                    lappend registers [$inst getName]
                }
            }
        }
        set frontier $next
    }
    return $registers
}

proc mean_arrival {registers} {
    set total 0.0
    foreach name $registers {
        set total [expr {$total + [get_property [get_pins $name/CLK] arrival_min_rise]}]
    }
    return [expr {$total / [llength $registers]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Nets of the tree ahead of every gate, driven by its buffers
set ungated_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach inst [clock_loads $net] {
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                lappend ungated_nets $output
                lappend next $output
            }
        }
    }
    set frontier $next
}

set bank_registers {}
foreach inst [$block getInsts] {
    if {[string match *g_bank* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend bank_registers [$inst getName]
    }
}
estimate_parasitics -placement
set target [mean_arrival $bank_registers]

set index 0
foreach name $gate_clock_delays {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "gate_delays: no clock gate $name"
    }
    set registers [gated_registers $gate]
    set clock_pin [$gate findITerm CLK]
    set tree_net [$clock_pin getNet]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0

    # Each net of the ungated tree near the gate, and each buffer in turn
    # between the gate's own net and the gate
    set best ""
    set best_net $tree_net
    set best_gap [expr {abs([mean_arrival $registers] - $target)}]
    set before [mean_arrival $registers]
    lassign [$gate getLocation] gate_x gate_y
    set dbu [$block getDbUnitsPerMicron]
    foreach net $ungated_nets {
        set driver [net_driver $net]
        lassign [$driver getLocation] driver_x driver_y
        if {$net eq $tree_net || abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $gate_delay_reach * $dbu} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival $registers] - $target)}]
        $clock_pin disconnect
        $clock_pin connect $tree_net
        if {$gap < $best_gap} {
            set best_net $net
            set best_gap $gap
        }
    }
    foreach master $gate_delay_cells {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "gate_delay_$index"]
        set delayed [odb::dbNet_create $block "gate_delay_net_$index"]
        $delayed setSigType CLOCK
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        $clock_pin disconnect
        [$buffer findITerm A] connect $tree_net
        [$buffer findITerm Y] connect $delayed
        $clock_pin connect $delayed
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival $registers] - $target)}]
        $clock_pin disconnect
        $clock_pin connect $tree_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        if {$gap < $best_gap} {
            set best $master
            set best_net $tree_net
            set best_gap $gap
        }
    }

    if {$best eq "" && $best_net ne $tree_net} {
        $clock_pin disconnect
        $clock_pin connect $best_net
        set best "[$best_net getName]"
    } elseif {$best ne ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $best] "gate_delay_$index"]
        set delayed [odb::dbNet_create $block "gate_delay_net_$index"]
        $delayed setSigType CLOCK
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        $clock_pin disconnect
        [$buffer findITerm A] connect $tree_net
        [$buffer findITerm Y] connect $delayed
        $clock_pin connect $delayed
        $buffer setDoNotTouch 1
        incr index
    }
    $gate setDoNotTouch $kept
    estimate_parasitics -placement
    puts [format "  %-28s %4d registers, mean %.1f ps -> %.1f ps on %s, bank registers %.1f ps" $name \
              [llength $registers] $before [mean_arrival $registers] [expr {$best eq "" ? "its own net" : $best}] $target]
}

detailed_placement
estimate_parasitics -placement
