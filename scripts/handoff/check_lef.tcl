# =============================================================================
# check_lef.tcl: abstract read back and placed in an empty floorplan
# =============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set lef_file $::env(CHECK_LEF)
set facts_file $::env(CHECK_FACTS)
set work_dir $::env(CHECK_WORK)
set placed_at {20.0 20.0}

set failures 0
set checks 0

proc report {name ok detail} {
    incr ::checks
    if {$ok} {
        puts [format "PASS  %-16s %s" $name $detail]
    } else {
        incr ::failures
        puts [format "FAIL  %-16s %s" $name $detail]
    }
}

proc rect_text {rect} {
    join [lmap value $rect {format %.3f [expr {$value / double($::dbu)}]}] " "
}

# =============================================================================
# Facts of the routed block
# =============================================================================

proc read_facts {} {
    set handle [open $::facts_file]
    while {[gets $handle line] >= 0} {
        set words [split $line " "]
        switch [lindex $words 0] {
            dbu     {set ::dbu [lindex $words 1]}
            die     {set ::die [lrange $words 1 4]}
            keepout {
                set ::keepout [lrange $words 1 4]
                set ::keepout_layers [lrange $words 5 end]
            }
            pin {
                lassign $words - name io sig layer lx ly ux uy
                dict set ::pins $name [list io $io sig $sig]
                dict lappend ::pin_boxes $name [list $layer $lx $ly $ux $uy]
            }
            metal {
                lassign $words - layer count inside
                dict set ::metal $layer [list $count $inside]
            }
            default {
                error "unparsed line in $::facts_file: $line"
            }
        }
    }
    close $handle
    foreach name {dbu die keepout pins metal} {
        if {![info exists ::$name]} {
            error "$::facts_file has no $name"
        }
    }
}

# =============================================================================
# Coverage of a layer
# =============================================================================

# Obstruction boxes split the die into cells along their edges and the
# keep-out's; each cell is then wholly covered or wholly open. Returns the
# open area outside the keep-out and the covered area inside it, in um2.
proc coverage {boxes} {
    lassign $::die die_lx die_ly die_ux die_uy
    lassign $::keepout keep_lx keep_ly keep_ux keep_uy
    set xs [list $die_lx $die_ux $keep_lx $keep_ux]
    set ys [list $die_ly $die_uy $keep_ly $keep_uy]
    foreach box $boxes {
        lassign $box lx ly ux uy
        lappend xs [expr {max($die_lx, min($die_ux, $lx))}] [expr {max($die_lx, min($die_ux, $ux))}]
        lappend ys [expr {max($die_ly, min($die_uy, $ly))}] [expr {max($die_ly, min($die_uy, $uy))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set open_outside 0.0
    set covered_inside 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        set cx [expr {($x0 + $x1) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            set cy [expr {($y0 + $y1) / 2.0}]
            set covered 0
            foreach box $boxes {
                lassign $box lx ly ux uy
                if {$cx > $lx && $cx < $ux && $cy > $ly && $cy < $uy} {
                    set covered 1
                    break
                }
            }
            set in_keepout [expr {$cx > $keep_lx && $cx < $keep_ux && $cy > $keep_ly && $cy < $keep_uy}]
            set area [expr {($x1 - $x0) * double($y1 - $y0) / ($::dbu * $::dbu)}]
            if {$in_keepout && $covered} {
                set covered_inside [expr {$covered_inside + $area}]
            } elseif {!$in_keepout && !$covered} {
                set open_outside [expr {$open_outside + $area}]
            }
        }
    }
    return [list $open_outside $covered_inside]
}

# =============================================================================
# Checks
# =============================================================================

proc run_checks {} {
    read_facts
    lassign $::die die_lx die_ly die_ux die_uy
    set width [expr {$die_ux - $die_lx}]
    set height [expr {$die_uy - $die_ly}]

    # The site of the empty floorplan comes with the cells
    read_lef $::tech_lef
    read_lef [lindex $::cell_lefs 0]
    read_lef $::lef_file
    set master [[ord::get_db] findMaster $::design_top]
    if {$master eq "NULL"} {
        error "$::lef_file holds no macro $::design_top"
    }
    set scale [expr {$::dbu / double([[ord::get_db] getDbuPerMicron])}]
    proc to_facts {value} "expr {round(\$value * $scale)}"

    # Size and class
    set lef_width [to_facts [$master getWidth]]
    set lef_height [to_facts [$master getHeight]]
    report size [expr {$lef_width == $width && $lef_height == $height}] \
        "[rect_text [list $lef_width $lef_height]] um in the LEF, die [rect_text [list $width $height]] um"
    report class [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"

    # Pins, shape by shape
    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [to_facts [$box xMin]] [to_facts [$box yMin]] \
                                   [to_facts [$box xMax]] [to_facts [$box yMax]]]
            }
        }
        dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
    }
    set faults {}
    set edges [dict create]
    dict for {name pin} $::pins {
        if {![dict exists $lef_pins $name]} {
            lappend faults "$name is missing"
            continue
        }
        lassign [dict get $lef_pins $name] io sig boxes
        if {$io ne [dict get $pin io] || $sig ne [dict get $pin sig]} {
            lappend faults "$name is $io $sig in the LEF, [dict get $pin io] [dict get $pin sig] in the block"
        }
        set placed [lsort [dict get $::pin_boxes $name]]
        if {$boxes ne $placed} {
            lappend faults "$name has [lindex $boxes 0 0] [rect_text [lrange [lindex $boxes 0] 1 4]] in the LEF,\
                            [lindex $placed 0 0] [rect_text [lrange [lindex $placed 0] 1 4]] in the block"
        }
        if {[dict get $pin sig] in {POWER GROUND}} {
            continue
        }
        lassign [lindex $placed 0] layer lx ly ux uy
        set edge [expr {$lx == $die_lx ? "west" : $ux == $die_ux ? "east" : $uy == $die_uy ? "north" :
                        $ly == $die_ly ? "south" : "inside"}]
        dict incr edges "$edge $layer"
        if {$edge eq "inside"} {
            lappend faults "$name does not reach the die edge"
        }
    }
    dict for {name pin} $lef_pins {
        if {![dict exists $::pins $name]} {
            lappend faults "$name is not a port of the block"
        }
    }
    report pins [expr {[llength $faults] == 0}] \
        "[dict size $lef_pins] in the LEF, [dict size $::pins] in the block,\
         [llength $faults] faults [lrange $faults 0 2]"
    report pin_edges [expr {![dict exists $edges "inside"]}] \
        [join [lmap {key count} [lsort -stride 2 $edges] {format "%s %d" $key $count}] ", "]

    # Supply pins on the top strap layer
    set supply_faults {}
    set strap_count 0
    dict for {name pin} $::pins {
        if {[dict get $pin sig] ni {POWER GROUND}} {
            continue
        }
        foreach box [lindex [dict get $lef_pins $name] 2] {
            incr strap_count
            if {[lindex $box 0] ne "M8"} {
                lappend supply_faults "$name has a shape on [lindex $box 0]"
            }
        }
    }
    report supply_pins [expr {$strap_count > 0 && [llength $supply_faults] == 0}] \
        "$strap_count strap shapes on M8 [lrange $supply_faults 0 2]"

    # Obstructions: every layer with metal of the block covered over the
    # die, the keep-out open where the block has none there
    set obstructions [dict create]
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] \
            [list [to_facts [$box xMin]] [to_facts [$box yMin]] [to_facts [$box xMax]] [to_facts [$box yMax]]]
    }
    lassign $::keepout keep_lx keep_ly keep_ux keep_uy
    set keepout_area [expr {($keep_ux - $keep_lx) * double($keep_uy - $keep_ly) / ($::dbu * $::dbu)}]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        set name [$layer getName]
        if {[$layer getType] ne "ROUTING"} {
            if {[dict exists $obstructions $name]} {
                report obstruction_$name 0 "obstruction on a layer that is not for routing"
            }
            continue
        }
        set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
        if {![dict exists $::metal $name]} {
            report obstruction_$name [expr {[llength $boxes] == 0}] \
                "no metal of the block, [llength $boxes] obstruction boxes"
            continue
        }
        lassign [dict get $::metal $name] count inside
        lassign [coverage $boxes] open_outside covered_inside
        set keepout_layer [expr {$name in $::keepout_layers}]
        if {$inside > 0} {
            set ok [expr {!$keepout_layer && $open_outside == 0 && abs($covered_inside - $keepout_area) < 1e-6}]
            set want "the block has $inside shapes in the keep-out, so it must be covered"
        } else {
            set ok [expr {$open_outside == 0 && $covered_inside == 0}]
            set want "the keep-out must stay open"
        }
        report obstruction_$name $ok [format "open outside the keep-out %.3f um2, covered inside %.3f um2; %s" \
                                          $open_outside $covered_inside $want]
    }

    # Empty floorplan with the block placed in it
    set netlist [file join $::work_dir lef_chip.v]
    set handle [open $netlist w]
    puts $handle "module handoff_chip ();\n  $::design_top u_block ();\nendmodule"
    close $handle
    read_verilog $netlist
    link_design handoff_chip
    set margin 20.0
    set chip_ux [expr {$width / double($::dbu) + 2 * $margin}]
    set chip_uy [expr {$height / double($::dbu) + 2 * $margin}]
    initialize_floorplan -site $::site_name -die_area [list 0 0 $chip_ux $chip_uy] \
        -core_area [list 5 5 [expr {$chip_ux - 5}] [expr {$chip_uy - 5}]]
    place_macro -macro_name u_block -location $::placed_at -exact
    set inst [[ord::get_db_block] findInst u_block]
    set bbox [$inst getBBox]
    set chip_dbu [[ord::get_db] getDbuPerMicron]
    set expected [list [expr {round([lindex $::placed_at 0] * $chip_dbu)}] [expr {round([lindex $::placed_at 1] * $chip_dbu)}]]
    set placed [list [$bbox xMin] [$bbox yMin]]
    report placed [expr {$placed eq $expected && [$bbox dx] == [$master getWidth] &&
                         [$bbox dy] == [$master getHeight] && [$inst isPlaced]}] \
        "u_block at [lmap value $placed {expr {$value / double($chip_dbu)}}] um, [$inst getPlacementStatus]"
}

if {[catch {run_checks} message]} {
    puts "FAIL  check could not run: $message"
    puts stderr $::errorInfo
    exit 1
}
if {$checks == 0} {
    puts "FAIL  no check ran"
    exit 1
}
puts "$checks checks, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
