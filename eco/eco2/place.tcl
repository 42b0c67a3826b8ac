# =============================================================================
# place.tcl: spare and tie cells placed in their windows
# =============================================================================

source [file join [file dirname [info script]] spare_common.tcl]

read_clocked_stage 18_clear
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Cells and tie nets
# =============================================================================

set new_names {}
set spare_count 0
set tie_total 0
foreach {cluster kind x y column row} $spare_clusters {
    set cells [cluster_cells $cluster $kind]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

    set nets {}
    for {set tie 0} {$tie < [tie_count $cells]} {incr tie} {
        set master [[ord::get_db] findMaster $spare_tie_master]
        set inst [odb::dbInst_create $block $master ${spare_prefix}${cluster}_tie$tie]
        set net [odb::dbNet_create $block ${spare_prefix}${cluster}_lo$tie]
        [$inst findITerm $spare_tie_pin] connect $net
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend nets $net
        lappend new_names [$inst getName]
        incr tie_total
    }

    foreach cell $cells {
        lassign $cell name master_name tie
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "place: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach pin $spare_inputs($master_name) {
            [$inst findITerm $pin] connect [lindex $nets $tie]
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend new_names $name
        incr spare_count
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
}
global_connect

# =============================================================================
# Legalization
# =============================================================================

# Every start cell is locked, so the spares take only the sites that the
# clear stage freed in their windows
set locked [lock_start_cells $new_names]
detailed_placement
set moved [unlock_cells $locked]

# =============================================================================
# Clocks of the spare flops
# =============================================================================

# Each spare flop takes the clock net of the nearest scan flop, so that it
# is clocked and timed like its neighbours and a fix need not route a clock
set clocked {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        lappend clocked [list {*}[inst_center $inst] [[$inst findITerm CLK] getNet]]
    }
}
set clock_nets {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [inst_center $inst] x y
    set best ""
    foreach entry $clocked {
        lassign $entry fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $inst setDoNotTouch 0
    [$inst findITerm CLK] connect $best
    $inst setDoNotTouch 1
    dict set clock_nets [$best getName] 1
}
set handle [open [file join $results_dir spare_clock_nets.txt] w]
puts $handle [join [dict keys $clock_nets] \n]
close $handle

# Lifted fill goes back wherever the spares left its sites free
set spare_boxes {}
foreach name $new_names {
    lappend spare_boxes [[$block findInst $name] getBBox]
}
set handle [open [file join $results_dir lifted_fill.txt]]
set restored 0
while {[gets $handle line] >= 0} {
    lassign $line name master_name fx fy orient status
    set master [[ord::get_db] findMaster $master_name]
    set ux [expr {$fx + [$master getWidth]}]
    set uy [expr {$fy + [$master getHeight]}]
    set free 1
    foreach box $spare_boxes {
        if {[boxes_overlap $box $fx $fy $ux $uy]} {
            set free 0
            break
        }
    }
    if {!$free} {
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $fx $fy
    $inst setPlacementStatus $status
    incr restored
}
close $handle
global_connect
check_placement

write_new_cell_names 19_spares $new_names
puts "place: $spare_count spares and $tie_total ties placed, $moved start cells moved, $restored fill cells restored,\
      [dict size $clock_nets] clock nets take spare flops"
finish_stage 19_spares 1 [list cells_moved $moved spares $spare_count ties $tie_total clock_nets [dict size $clock_nets]]
if {$moved > 0} {
    error "place: $moved start cells moved"
}
