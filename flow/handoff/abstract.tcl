# =============================================================================
# abstract.tcl: LEF abstract and netlists of the routed block
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $routed_db

set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]

# =============================================================================
# Netlists
# =============================================================================

write_verilog -remove_cells [physical_only_cells] [file join $handoff_dir $design_top.v]
write_verilog -include_pwr_gnd [file join $handoff_dir ${design_top}_physical.v]

# =============================================================================
# Keep-out
# =============================================================================

# The floorplan marks the keep-out with layer obstructions of one box
set keepout {}
set keepout_layer_names {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$keepout ne "" && $rect ne $keepout} {
        error "abstract: layer obstructions of more than one box, $keepout and $rect"
    }
    set keepout $rect
    lappend keepout_layer_names [[$box getTechLayer] getName]
}
if {$keepout eq ""} {
    error "abstract: the routed block has no keep-out obstruction"
}
lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
puts "keep-out [lmap value $keepout {expr {$value / double([$block getDbUnitsPerMicron])}}]\
      on [lsort -dictionary $keepout_layer_names]"

proc in_keepout {lx ly ux uy} {
    expr {$lx < $::keepout_ux && $ux > $::keepout_lx && $ly < $::keepout_uy && $uy > $::keepout_ly}
}

# =============================================================================
# Layers in use
# =============================================================================

# used(LAYER) is set where the block has metal on the layer, inside(LAYER)
# where some of it lies in the keep-out. Supply straps that are the block's
# own supply pins count as pins, not as use.
array set used {}
array set inside {}

proc note_shape {layer lx ly ux uy} {
    set ::used($layer) 1
    if {[in_keepout $lx $ly $ux $uy]} {
        set ::inside($layer) 1
    }
}

set supply_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc on_supply_pin {layer lx ly ux uy} {
    foreach pin $::supply_boxes {
        lassign $pin pin_layer pin_lx pin_ly pin_ux pin_uy
        if {$layer eq $pin_layer && $lx >= $pin_lx && $ly >= $pin_ly && $ux <= $pin_ux && $uy <= $pin_uy} {
            return 1
        }
    }
    return 0
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                note_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {![on_supply_pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                note_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Cells by the layers of their masters
array set master_layers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists master_layers($name)]} {
        set layers {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        lappend layers [$layer getName]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend layers [$layer getName]
            }
        }
        set master_layers($name) [lsort -unique $layers]
    }
    set bbox [$inst getBBox]
    foreach layer $master_layers($name) {
        note_shape $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
    }
}

foreach layer $keepout_layer_names {
    if {[info exists inside($layer)]} {
        error "abstract: the block has $layer metal inside the keep-out"
    }
}

# =============================================================================
# Abstract
# =============================================================================

# The abstract is written from the block stripped to its pins, with one
# obstruction over the die on each layer in use. The keep-out stays open on
# every layer where the block has nothing inside it. Nothing of this session
# is saved.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || ![info exists used($name)]} {
        continue
    }
    if {[info exists inside($name)]} {
        odb::dbObstruction_create $block $layer $die_lx $die_ly $die_ux $die_uy
        puts "obstruction $name: die"
        continue
    }
    odb::dbObstruction_create $block $layer $die_lx $die_ly $die_ux $keepout_ly
    odb::dbObstruction_create $block $layer $die_lx $keepout_uy $die_ux $die_uy
    odb::dbObstruction_create $block $layer $die_lx $keepout_ly $keepout_lx $keepout_uy
    odb::dbObstruction_create $block $layer $keepout_ux $keepout_ly $die_ux $keepout_uy
    puts "obstruction $name: die but the keep-out"
}

set scratch [file join $work_dir $design_top.lef]
write_abstract_lef -bloat_factor 0 $scratch

set header "# [string repeat = 77]
# $design_top.lef: abstract of the routed block
# [string repeat = 77]
# Generated by flow/handoff/abstract.tcl (make handoff) from the routed
# database $routed_stage.odb. Do not edit."
write_text [file join $handoff_dir $design_top.lef] "$header\n[drop_tool_stamp [read_text $scratch]]"
