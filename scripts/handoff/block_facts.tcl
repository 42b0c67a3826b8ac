# =============================================================================
# block_facts.tcl: die, pins, keep-out and metal of the routed block
# =============================================================================

# The LEF check compares the abstract against these lines, which come from
# the routed database itself and not from the abstract's writer
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set facts_file $::env(CHECK_FACTS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db [file join $results_dir [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "11_eco"}].odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $facts_file w]
puts $out "dbu $dbu"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# =============================================================================
# Pins
# =============================================================================

set supply {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            puts $out "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $layer $rect"
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply [list $layer {*}$rect]
            }
        }
    }
}

# =============================================================================
# Keep-out
# =============================================================================

set keepout {}
set keepout_layer_names {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepout_layer_names [[$box getTechLayer] getName]
}
puts $out "keepout $keepout [lsort -dictionary $keepout_layer_names]"
lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy

# =============================================================================
# Metal by layer
# =============================================================================

# Metal of wires, straps that are not supply pins, and cells; each layer
# with a count of shapes and of those reaching into the keep-out
array set shapes {}
array set inside {}

proc count_shape {layer lx ly ux uy} {
    incr ::shapes($layer)
    if {$lx < $::keepout_ux && $ux > $::keepout_lx && $ly < $::keepout_uy && $uy > $::keepout_ly} {
        incr ::inside($layer)
    }
}

proc is_supply_pin {layer lx ly ux uy} {
    foreach pin $::supply {
        lassign $pin pin_layer pin_lx pin_ly pin_ux pin_uy
        if {$layer eq $pin_layer && $lx >= $pin_lx && $ly >= $pin_ly && $ux <= $pin_ux && $uy <= $pin_uy} {
            return 1
        }
    }
    return 0
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $walker begin $wire
        while {[$walker next $shape]} {
            if {![$shape isVia]} {
                count_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {![is_supply_pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                count_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            count_shape [$layer getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
        }
    }
}

foreach layer [lsort -dictionary [array names shapes]] {
    set reaching [expr {[info exists inside($layer)] ? $inside($layer) : 0}]
    puts $out "metal $layer $shapes($layer) $reaching"
}
close $out
puts "wrote $facts_file"
