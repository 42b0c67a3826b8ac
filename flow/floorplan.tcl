# =============================================================================
# floorplan.tcl: outline, SRAM rows, keep-out and pins
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# =============================================================================
# Outline
# =============================================================================

set cell_area 0.0
set macros [macro_instances]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set macro_master_lef [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_lef getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_lef getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

set tap_lef [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap_lef getWidth] * double([$tap_lef getHeight]) / ($dbu * $dbu)}]

# Taps depend on the outline, so the size is found in two rounds.  A row
# takes one tap per two tap distances, and endcaps at both ends of each piece.
set grown_area [expr {$cell_area * (1.0 + $growth_routed)}]
set tap_count 0
for {set round 0} {$round < 2} {incr round} {
    set core_area [expr {($grown_area + $tap_count * $tap_area + $macro_area) / $util_target \
                             + $keepout_size * $keepout_size}]
    set m $core_margin
    set core_height [expr {(-1.2 * $m + sqrt(1.44 * $m * $m + 6.4 * $core_area)) / 3.2}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    set core_width [expr {$die_aspect * ($rows * $row_height + 2 * $m) - 2 * $m}]
    set tap_count [expr {$rows * (int($core_width / (2.0 * $tap_distance)) + 5)}]
}

set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$die_aspect * $die_height}]
set core_sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

puts "outline derivation"
puts [format "  %-34s %10.1f um2" "synthesized cells" $cell_area]
puts [format "  %-34s %10.1f um2" "routed (+[format %.1f [expr {100 * $growth_routed}]]%)" $grown_area]
puts [format "  %-34s %10.1f um2 (%d cells)" "taps and endcaps" [expr {$tap_count * $tap_area}] $tap_count]
puts [format "  %-34s %10.1f um2 (%d x %.2f x %.2f)" "macros" $macro_area [llength $macros] \
          $macro_width $macro_height]
puts [format "  %-34s %10.1f um2 (at %.0f%%, keep-out added)" "core needed" $core_area [expr {100 * $util_target}]]
puts [format "  %-34s %10.3f x %.3f um (%d rows)" "core" $core_width $core_height $rows]
puts [format "  %-34s %10.3f x %.3f um (%.4f)" "die" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# SRAM rows
# =============================================================================

# Half 1 lines the north core edge and half 0 the south.  Each pair holds
# the same bank of both sets, pins facing a shared channel: a pass reads a
# bank of one set and writes the same bank of the other, and the lane's read
# crossbar selects between the two sets before it selects the bank, so each
# pair's traffic stays in its own channel and strip.

proc bank_index {name} {
    if {![regexp -nocase {set[^0-9a-z]*([0-9]+)} $name -> set_index] ||
        ![regexp -nocase {half[^0-9a-z]*([0-9]+)} $name -> half_index] ||
        ![regexp -nocase {bank[^0-9a-z]*([0-9]+)} $name -> bank_index]} {
        error "floorplan: cannot read set, half and bank from SRAM instance $name"
    }
    return [list [scan $set_index %d] [scan $half_index %d] [scan $bank_index %d]]
}

if {[llength $macros] != 20} {
    error "floorplan: expected 20 instances of $macro_master, found [llength $macros]"
}

set pair_offset [snap_up [expr {$macro_width + $macro_channel}] $macro_grid]
set pair_pitch [snap_up [expr {$pair_offset + $macro_width + $macro_pair_gap}] $macro_grid]
set row_length [expr {4 * $pair_pitch + $pair_offset + $macro_width}]
set row_x [snap_down [expr {$core_lx + ($core_width - $row_length) / 2.0}] $macro_grid]
set row_y(1) [snap_down [expr {$core_uy - $macro_height}] $macro_grid]
set row_y(0) [snap_up $core_ly $macro_grid]

set placed {}
foreach inst $macros {
    set name [$inst getName]
    lassign [bank_index $name] set_index half_index bank
    if {$set_index > 1 || $half_index > 1 || $bank > 4} {
        error "floorplan: SRAM $name is outside sets 0-1, halves 0-1, banks 0-4"
    }
    set key $set_index/$half_index/$bank
    if {[lsearch -exact $placed $key] >= 0} {
        error "floorplan: two SRAMs are set $set_index, half $half_index, bank $bank"
    }
    lappend placed $key

    # Set 0 is mirrored so that its pins face east into the channel
    set x [expr {$row_x + $bank * $pair_pitch + $set_index * $pair_offset}]
    set orient [expr {$set_index == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $row_y($half_index)] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-48s set %d half %d bank %d  %8.3f %8.3f %s" $name $set_index $half_index $bank \
              $x $row_y($half_index) $orient]
}

# Macro rows with their halo and channels take no cells
foreach half {0 1} {
    set lx [expr {$row_x - $macro_halo}]
    set ux [expr {$row_x + $row_length + $macro_halo}]
    if {$half == 1} {
        set ly [expr {$row_y(1) - $macro_halo}]
        set uy $core_uy
    } else {
        set ly $core_ly
        set uy [expr {$row_y(0) + $macro_height + $macro_halo}]
    }
    odb::dbBlockage_create $block [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
}

# =============================================================================
# Keep-out
# =============================================================================

set keepout_cx [expr {$keepout_x_fraction * $die_width}]
set keepout_cy [expr {$keepout_y_fraction * $die_height}]
set keepout_lx [expr {round(($keepout_cx - $keepout_size / 2.0) * $dbu)}]
set keepout_ly [expr {round(($keepout_cy - $keepout_size / 2.0) * $dbu)}]
set keepout_ux [expr {$keepout_lx + [to_dbu $keepout_size]}]
set keepout_uy [expr {$keepout_ly + [to_dbu $keepout_size]}]
puts [format "keep-out %.3f %.3f %.3f %.3f" [expr {$keepout_lx / double($dbu)}] \
          [expr {$keepout_ly / double($dbu)}] [expr {$keepout_ux / double($dbu)}] \
          [expr {$keepout_uy / double($dbu)}]]

odb::dbBlockage_create $block $keepout_lx $keepout_ly $keepout_ux $keepout_uy
foreach layer_name $keepout_layers {
    set layer [[$block getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer $keepout_lx $keepout_ly $keepout_ux $keepout_uy
}

# =============================================================================
# Rows
# =============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Rows crossing the keep-out are split on whole sites
set site_dbu [to_dbu $site_width]
set min_sites [expr {int(ceil($row_min_width / $site_width))}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_ly || [$box yMin] >= $keepout_uy ||
        [$box xMax] <= $keepout_lx || [$box xMin] >= $keepout_ux} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set west_sites [expr {($keepout_lx - $origin_x) / $site_dbu}]
    set east_start [expr {$origin_x + (($keepout_ux - $origin_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
    odb::dbRow_destroy $row
    if {$west_sites >= $min_sites} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL \
            $west_sites $site_dbu
    }
    if {$east_sites >= $min_sites} {
        odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL \
            $east_sites $site_dbu
    }
}

# =============================================================================
# Pins
# =============================================================================

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc track_of {layer_name axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    return [list [expr {$origin / double($::dbu)}] [expr {$step / double($::dbu)}]]
}

# Pins are spread evenly along their edge, alternating between two layers
proc spread_pins {names edge layers start end} {
    set count [llength $names]
    if {$count == 0} {
        error "floorplan: no ports for the $edge edge"
    }
    set step [expr {($end - $start) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set axis [expr {$edge eq "north" ? "x" : "y"}]
        lassign [track_of $layer $axis] origin pitch
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            west  {set location [list 0 $along]}
            east  {set location [list $::die_width $along]}
            north {set location [list $along $::die_height]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "  %-6s %4d pins at %.3f um on %s" $edge $count $step $layers]
}

# Pins move from the die edge onto the nearest track, which is expected here
suppress_message PPL 70

set west [ports_matching $pin_patterns_west]
set east [ports_matching $pin_patterns_east]
set north [ports_matching $pin_patterns_north]

# Each chain's scan_in and scan_out pair sits above its strip of flops, so
# the pairs are spread among the other north pins in chain order
set scan_pairs {}
set north_others {}
foreach name $north {
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind index]} {
        dict lappend scan_pairs $index $name
    } else {
        lappend north_others $name
    }
}
set north {}
set pair_count [dict size $scan_pairs]
set next_pair 0
set other_index 0
foreach name $north_others {
    while {$next_pair < $pair_count &&
           $other_index >= round(($next_pair + 0.5) * [llength $north_others] / double($pair_count))} {
        lappend north {*}[lsort -dictionary [dict get $scan_pairs $next_pair]]
        incr next_pair
    }
    lappend north $name
    incr other_index
}
for {} {$next_pair < $pair_count} {incr next_pair} {
    lappend north {*}[lsort -dictionary [dict get $scan_pairs $next_pair]]
}

set all_ports [ports_matching *]
set unplaced {}
foreach name $all_ports {
    if {[lsearch -exact [concat $west $east $north] $name] < 0} {
        lappend unplaced $name
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports with no edge: [lrange $unplaced 0 9]"
}

spread_pins $west west $pin_layers_west_east $pin_edge_margin [expr {$die_height - $pin_edge_margin}]
spread_pins $east east $pin_layers_west_east $pin_edge_margin [expr {$die_height - $pin_edge_margin}]
spread_pins $north north $pin_layers_north $pin_edge_margin [expr {$die_width - $pin_edge_margin}]

finish_stage 1_floorplan
