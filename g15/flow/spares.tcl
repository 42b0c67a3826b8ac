# =============================================================================
# spares.tcl: spare and tie cells placed after the clock tree
# =============================================================================

source [file join [file dirname [info script]] .. .. eco eco2 spare_common.tcl]

# spare_common.tcl reads the 1.1 plan from its own folder. The grade's plan,
# made from its own clock tree DEF, is read over it, and the 1.1 clusters are
# dropped first so that a plan without clusters stops here.
unset spare_clusters
source [file join $results_dir spare_plan.tcl]

read_clocked_stage 8_taps
set block [ord::get_db_block]

proc join_pin {net pin} {
    if {![connect_pin $net $pin]} {
        error "spares: no pin $pin to join to $net"
    }
}

# Logic cells of the clock tree stage in a window. Flops, latches, clock
# gates, taps and the cells of the clock tree are left out, so they never
# move.
proc window_logic {window} {
    lassign $window lx ly ux uy
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] ||
            [string match $::spare_prefix* [$inst getName]] ||
            [regexp {^(DFF|SDF|ICG|DLL|DHL|TAPCELL|TIE)} [$master getName]] ||
            ![boxes_overlap [$inst getBBox] $lx $ly $ux $uy]} {
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {!$clocked} {
            lappend found $inst
        }
    }
    return $found
}

# =============================================================================
# Cells, tie nets and legalization
# =============================================================================

# Every cell of the clock tree stage is locked. Each cluster in turn is made
# inside a region over its window, legalized there and locked, so that its
# cells take free sites in the window and later clusters and stages work
# around them.
set locked [lock_start_cells {}]
set tie_names {}
set tie_nets {}
set spare_names {}
set crowded {}
set freed_total 0
foreach {cluster kind x y column row} $spare_clusters {
    set cells [cluster_cells $cluster $kind]
    set window [cluster_window $x $y]
    set region [odb::dbRegion_create $block $spare_prefix$cluster]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$window
    set names {}

    for {set tie 0} {$tie < [tie_count $cells]} {incr tie} {
        set tie_name $spare_prefix${cluster}_tie$tie
        set tie_net $spare_prefix${cluster}_lo$tie
        place_inst -name $tie_name -cell $spare_tie_master -location [list $x $y]
        make_net $tie_net
        join_pin $tie_net $tie_name/$spare_tie_pin
        lappend names $tie_name
        lappend tie_names $tie_name
        lappend tie_nets $tie_net
    }

    foreach cell $cells {
        lassign $cell name master tie
        place_inst -name $name -cell $master -location [list $x $y]
        foreach pin $spare_inputs($master) {
            join_pin $spare_prefix${cluster}_lo$tie $name/$pin
        }
        lappend names $name
        lappend spare_names $name
    }

    foreach name $names {
        $region addInst [$block findInst $name]
    }

    # Where the gaps in a window are too short for a cluster's flops, the
    # window's logic cells give way and are locked again
    if {[catch {detailed_placement}]} {
        set freed [window_logic $window]
        foreach inst $freed {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
        foreach inst $freed {
            $inst setPlacementStatus LOCKED
        }
        lappend crowded $cluster
        incr freed_total [llength $freed]
    }

    foreach name $names {
        [$block findInst $name] setPlacementStatus LOCKED
    }
    odb::dbRegion_destroy $region
}
global_connect

set moved [unlock_cells $locked]
if {$moved > $freed_total} {
    error "spares: $moved cells of the clock tree stage moved, $freed_total of them freed"
}
if {[llength $crowded] > 0} {
    puts "spares: $moved logic cells gave way in the windows of $crowded"
}

# =============================================================================
# Clocks of the spare flops
# =============================================================================

# Each spare flop joins the clock net of the nearest scan flop, so that it is
# clocked and timed as its neighbours are
set scan_clocks {}
foreach inst [$block getInsts] {
    if {[string match $scan_cell_prefix* [[$inst getMaster] getName]] &&
        ![string match $spare_prefix* [$inst getName]]} {
        lappend scan_clocks [list {*}[inst_center $inst] [[$inst findITerm CLK] getNet]]
    }
}

set clock_nets [dict create]
foreach name $spare_names {
    set inst [$block findInst $name]
    if {![string match $scan_cell_prefix* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [inst_center $inst] x y
    set by_distance [lmap entry $scan_clocks {
        lassign $entry scan_x scan_y net
        list [expr {abs($scan_x - $x) + abs($scan_y - $y)}] $net
    }]
    set net [lindex [lsort -integer -index 0 $by_distance] 0 1]
    [$inst findITerm CLK] connect $net
    dict incr clock_nets [$net getName]
}

# =============================================================================
# Protection
# =============================================================================

# Repair in the later stages removes or resizes cells that it finds
# unloaded, so spares, ties and tie nets are kept from it once they are wired
set_dont_touch [concat $tie_names $spare_names $tie_nets]
check_placement

# Figures
set spare_total [llength $spare_names]
set tie_total [llength $tie_names]
puts "spares: $spare_total spares and $tie_total ties placed in [expr {[llength $spare_clusters] / 6}] windows,\
      [dict size $clock_nets] clock nets take spare flops"
finish_stage 8_spares 1 [list spares $spare_total ties $tie_total cells_moved $moved clock_nets [dict size $clock_nets]]
