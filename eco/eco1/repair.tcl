# =============================================================================
# repair.tcl: timing repair of the new logic on routed wires
# =============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_clocked_stage 14_scan

set block [ord::get_db_block]
set db [ord::get_db]
set new_names [new_cell_names 14_scan]

# =============================================================================
# Scan input of chain 1
# =============================================================================

# scan_in[1] reaches the first flop of chain 1 with the least hold slack of
# the block at FF (+1.3 ps in 1.0). One delay cell on that input alone gives
# it the margin of the other chains.
proc chain_head {chain} {
    set handle [open [file join $::results_dir scan_chains.txt]]
    set found ""
    set current -1
    while {[gets $handle line] >= 0} {
        set words [split $line " "]
        if {[lindex $words 0] eq "chain"} {
            set current [lindex $words 1]
            continue
        }
        if {$current == $chain && [lindex $words 0] eq "flop"} {
            set found [lindex $words 1]
            break
        }
    }
    close $handle
    return $found
}

set head [$block findInst [chain_head 1]]
set head_pin [$head findITerm SI]
set feed [$head_pin getNet]
set delay_master [$db findMaster $scan_in_delay_cell]
set delay_cell [odb::dbInst_create $block $delay_master "${eco_prefix}_scan_in_1_delay"]
set delay_net [odb::dbNet_create $block "${eco_prefix}_scan_in_1_delayed"]
$head_pin disconnect
[$delay_cell findITerm A] connect $feed
[$delay_cell findITerm Y] connect $delay_net
$head_pin connect $delay_net
lassign [$head getLocation] x y
$delay_cell setLocation $x $y
$delay_cell setPlacementStatus PLACED
lappend new_names [$delay_cell getName]
puts "scan input: $scan_in_delay_cell ahead of [$head getName]/SI"

# Start cells keep their masters, and only the nets of new cells or with
# changed pins may take buffers, so that the repair stays on the new logic
set new [dict create]
foreach name $new_names {
    dict set new $name 1
}
set open_nets [dict create]
foreach name $new_names {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set open_nets [[$iterm getNet] getName] 1
        }
    }
}
# Registers on the clock nets that the new flops joined see their clock a
# little later, so their data and scan inputs are open too
foreach name $new_names {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
        foreach pin {D SI} {
            set data [[$iterm getInst] findITerm $pin]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                dict set open_nets [[$data getNet] getName] 1
            }
        }
    }
}
foreach stage {12_cones 14_scan} {
    set handle [open [file join $results_dir touched_$stage.txt]]
    foreach name [split [string trim [read $handle]] \n] {
        dict set open_nets $name 1
    }
    close $handle
}
foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# The new nets have no wires yet, so every net is estimated from placement,
# and setup is repaired with a margin for what the routes add
estimate_parasitics -placement
set setup_before [scene_slack slow max]
set hold_before [scene_slack fast min]
puts "start slack: setup $setup_before ps at SS, hold $hold_before ps at FF"

# =============================================================================
# Repair
# =============================================================================

# Start cells are locked from here on, so that no step of the repair moves
# one of them
set locked [lock_start_cells $new_names]
set before [llength [$block getInsts]]
repair_design
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_new_hold_margin
set_dont_use $hold_delay_cells
repair_timing -setup -setup_margin $eco_new_setup_margin

# Cells added by repair join the new cells
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $new [$inst getName]] && [$inst getName] ni $new_names} {
        lappend new_names [$inst getName]
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set added [expr {[llength [$block getInsts]] - $before}]
detailed_placement
set moved [unlock_cells $locked]
check_placement

# =============================================================================
# Fill put back
# =============================================================================

set boxes {}
foreach name $new_names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set restored 0
set lifted {}
set handle [open [file join $results_dir start_fill.txt]]
while {[gets $handle line] >= 0} {
    lassign $line name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $x_max > $bx1 && $y < $by2 && $y_max > $by1} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend lifted [list $name $master_name]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
close $handle
global_connect

set report [open [file join $results_dir reports 15_repair_fill_lifted.txt] w]
puts $report "# Fill cells of the start database under new cells: name master"
foreach entry $lifted {
    puts $report [join $entry " "]
}
close $report
puts "fill: $restored cells put back, [llength $lifted] left out under new cells"

write_new_cell_names 15_repair $new_names
check_placement
puts "repair: $added cells added by repair, $moved start cells moved"
finish_stage 15_repair 1 [list cells_added [llength $new_names] cells_moved $moved fill_lifted [llength $lifted]]
