# =============================================================================
# spare_common.tcl: spare plan and procedures of the 1.2 stages
# =============================================================================

source [file join [file dirname [info script]] .. eco1 eco_common.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Input pins of the spare masters, tied low
set spare_inputs(INVx2_ASAP7_75t_L)   {A}
set spare_inputs(BUFx2_ASAP7_75t_L)   {A}
set spare_inputs(NAND2x1_ASAP7_75t_L) {A B}
set spare_inputs(NOR2x1_ASAP7_75t_L)  {A B}
set spare_inputs(AOI22x1_ASAP7_75t_L) {A1 A2 B1 B2}
set spare_inputs(OAI22x1_ASAP7_75t_L) {A1 A2 B1 B2}
set spare_inputs(AO22x1_ASAP7_75t_L)  {A1 A2 B1 B2}
set spare_inputs(XOR2x2_ASAP7_75t_L)  {A B}
set spare_inputs(SDFHx1_ASAP7_75t_L)  {D SE SI}
set spare_tie_pin                     L

# Spare cells of one cluster as {instance master tie} in plan order; gates
# share a tie cell in groups, each flop has its own
proc cluster_cells {cluster kind} {
    set cells {}
    set gates 0
    set tie 0
    foreach {name master count} $::spare_mix($kind) {
        for {set index 0} {$index < $count} {incr index} {
            set inst $::spare_prefix${cluster}_${name}_$index
            if {$name eq "sdf"} {
                if {$gates > 0} {
                    incr tie
                    set gates 0
                }
                lappend cells [list $inst $master $tie]
                incr tie
            } else {
                if {$gates == $::spare_tie_group} {
                    incr tie
                    set gates 0
                }
                lappend cells [list $inst $master $tie]
                incr gates
            }
        }
    }
    return $cells
}

proc tie_count {cells} {
    set highest -1
    foreach cell $cells {
        set highest [expr {max($highest, [lindex $cell 2])}]
    }
    return [expr {$highest + 1}]
}

# Window of a cluster in database units
proc cluster_window {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $::spare_window width height
    return [list [expr {round(($x - $width / 2.0) * $dbu)}] [expr {round(($y - $height / 2.0) * $dbu)}] \
                 [expr {round(($x + $width / 2.0) * $dbu)}] [expr {round(($y + $height / 2.0) * $dbu)}]]
}

proc boxes_overlap {box lx ly ux uy} {
    return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

proc box_inside {box lx ly ux uy} {
    return [expr {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy}]
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
