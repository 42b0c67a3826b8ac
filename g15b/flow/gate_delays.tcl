# =============================================================================
# gate_delays.tcl: clock gates delayed to the bank registers they write
# =============================================================================

# The tree stage sources this after the SRAM feeds. The bank registers sit
# behind a set gate and a gate of their own, and set 0's came out 10 ps
# after set 1's at FF, with one of its port registers 35.7 ps behind the
# mean at SS. The registers of line_in, which write the bank registers
# over short load paths, arrived 10 to 13 ps ahead of them, and those paths
# took 840 hold cells. gate_clock_delays pairs each gate with its target,
# the mean arrival of all registers of clk or of the bank registers, and in
# that order each gate takes the clock that brings the mean arrival of its
# registers nearest its target: another net of the ungated tree within
# gate_delay_reach, or one of gate_delay_cells between its own net and its
# clock pin.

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

# Registers behind a clock net, through the tree's buffers and the gates
# below
proc tree_registers {net} {
    set registers {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach inst [clock_loads $current] {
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

# Targets: the mean arrival of every register of clk, or of the bank
# registers, as they stand when the gate's turn comes
proc target_registers {target} {
    set registers [tree_registers [[[ord::get_db_block] findBTerm clk] getNet]]
    if {$target eq "bank"} {
        set registers [lsearch -all -inline $registers *g_bank*]
    } elseif {$target ne "all"} {
        error "gate_delays: unknown target $target"
    }
    return $registers
}

# A gate's name may be a pattern, which takes every gate it matches in
# the order of their names
set gate_names [lsort [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set turns {}
foreach {pattern target_name} [concat {*}$gate_clock_delays] {
    set matched [lsearch -all -inline -glob $gate_names $pattern]
    if {[llength $matched] == 0} {
        error "gate_delays: no clock gate matches $pattern"
    }
    foreach name $matched {
        lappend turns $name $target_name
    }
}

set index 0
foreach {name target_name} $turns {
    estimate_parasitics -placement
    set target [mean_arrival [target_registers $target_name]]
    set gate [$block findInst $name]
    set registers [tree_registers [[$gate findITerm GCLK] getNet]]
    set clock_pin [$gate findITerm CLK]
    set tree_net [$clock_pin getNet]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0

    # A gate within gate_delay_tolerance of its target keeps its net; any
    # other tries each net of the ungated tree near it, and each buffer in
    # turn between its own net and its clock pin
    set best ""
    set best_net $tree_net
    set best_gap [expr {abs([mean_arrival $registers] - $target)}]
    set before [mean_arrival $registers]
    if {$best_gap <= $gate_delay_tolerance} {
        $gate setDoNotTouch $kept
        puts [format "  %-28s %4d registers, mean %.1f ps on its own net, %s registers %.1f ps" $name \
                  [llength $registers] $before $target_name $target]
        continue
    }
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
    puts [format "  %-28s %4d registers, mean %.1f ps -> %.1f ps on %s, %s registers %.1f ps" $name \
              [llength $registers] $before [mean_arrival $registers] [expr {$best eq "" ? "its own net" : $best}] \
              $target_name $target]
}

detailed_placement
estimate_parasitics -placement
