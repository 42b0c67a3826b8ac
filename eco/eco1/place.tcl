# =============================================================================
# place.tcl: new cells legalized around locked start cells
# =============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_clocked_stage 12_cones

set block [ord::get_db_block]
set new_names [new_cell_names 12_cones]

# =============================================================================
# Legalization
# =============================================================================

# Fill is lifted so that the new cells and the repair find free sites, and
# the repair stage puts it back wherever they left it free
set fill_file [open [file join $results_dir start_fill.txt] w]
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        puts $fill_file [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
                             [$inst getPlacementStatus]]
        incr fill_count
    }
}
close $fill_file
remove_fillers

set locked [lock_start_cells $new_names]
detailed_placement
set moved [unlock_cells $locked]

# =============================================================================
# Clocks of the new registers
# =============================================================================

# Each new register takes the clock net of the nearest start register or
# gate that synthesis clocks as it
proc nearest {inst names} {
    set block [ord::get_db_block]
    lassign [inst_center $inst] x y
    set best ""
    set best_distance 0
    foreach name $names {
        set other [$block findInst $name]
        if {$other eq "NULL"} {
            continue
        }
        lassign [inst_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        clock {
            set siblings [lrange $words 2 end]
            if {[string match gate:* [lindex $siblings 0]]} {
                continue
            }
        }
        gate {
            set siblings [lrange $words 3 end]
        }
        default {
            continue
        }
    }
    set inst [$block findInst [lindex $words 1]]
    set sibling [nearest $inst $siblings]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$sibling findITerm CLK] getNet]
}
close $handle

check_placement
write_new_cell_names 13_place $new_names
puts "place: [llength $new_names] new cells placed, $moved start cells moved, $fill_count fill cells lifted"
finish_stage 13_place 1 [list cells_moved $moved]
