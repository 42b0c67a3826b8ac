# =============================================================================
# eco_common.tcl: loading and saving shared by the ECO stages
# =============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set eco_prefix          eco1

# Delay cell ahead of the first flop of scan chain 1
set scan_in_delay_cell  HB1xp67_ASAP7_75t_R

# Margins of the new logic before routing, in ps
set eco_new_setup_margin 25.0
set eco_new_hold_margin  20.0

# Scan links longer than this, in um, get a buffer at each end
set scan_link_distance  20.0
set scan_link_buffer    BUFx2_ASAP7_75t_L

# The start database is the routed 1.0 layout
proc read_start_db {} {
    set ::clock_tree_built 1
    read_libraries {slow fast}
    read_db $::env(ECO_START_DB)
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
}

# New cells as a stage leaves them, one file a stage
proc new_cell_names {stage} {
    set handle [open [file join $::results_dir new_cells_$stage.txt]]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

proc write_new_cell_names {stage names} {
    set handle [open [file join $::results_dir new_cells_$stage.txt] w]
    puts $handle [join $names \n]
    close $handle
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The database keeps brackets inside a cell's name escaped, as the netlist
# reader stored the start cells, so that timing reads them as one name
proc db_name {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

# Start cells stay where they are while the new ones are legalized
proc lock_start_cells {new_names} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach name $new_names {
        dict set new $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} {
            continue
        }
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
            lappend locked [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

# Start cells put back to their own status; returns how many moved
proc unlock_cells {locked} {
    set moved 0
    foreach entry $locked {
        lassign $entry inst status x y
        if {[$inst getLocation] ne [list $x $y]} {
            incr moved
        }
        $inst setPlacementStatus $status
    }
    return $moved
}

# Nets whose pins changed, one file a stage, for the route stage to lay anew
proc start_touched_nets {stage} {
    set ::touched_file [file join $::results_dir touched_$stage.txt]
    close [open $::touched_file w]
}

proc note_touched_nets {nets} {
    set handle [open $::touched_file a]
    foreach net $nets {
        if {$net ne "NULL" && ![catch {$net getName} name]} {
            puts $handle $name
        }
    }
    close $handle
}
