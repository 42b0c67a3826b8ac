# =============================================================================
# common.tcl: loading and saving shared by the layout stages
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(PNR_THREADS)

# Placement times the slow corner alone. From the clock tree on, setup and
# hold are timed at the slow and fast corners together, and a report may
# load any one corner.
proc read_libraries {{corners slow}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib [concat [set ::${corners}_libs] $::macro_libs] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [set ::${corner}_libs] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_timing_constraints {} {
    read_sdc $::env(PNR_SDC)
}

proc read_constraints {} {
    read_timing_constraints
    source $::rc_script
    set_dont_use $::dont_use_cells
    set_dont_use $::slvt_cells
}

proc read_stage {name {corners slow}} {
    read_libraries $corners
    read_db [file join $::results_dir $name.odb]
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Behind the tree the port budgets count from the mean clock arrival at the
# registers, which the constraints find once clock_tree_built is set
proc read_clocked_stage {name} {
    set ::clock_tree_built 1
    read_stage $name {slow fast}
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} {
            lappend found $inst
        }
    }
    return $found
}

proc core_area_free {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area [expr {[$core dx] * [$core dy]}]
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / double($dbu * $dbu) - $::keepout_size * $::keepout_size}]
}

# Area of every cell but fill and decap, macros included
proc placed_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    return $area
}

proc scene_slack {scene side} {
    foreach candidate [sta::scenes] {
        if {[$candidate name] eq $scene} {
            if {$side eq "tns"} {
                return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $candidate max]]]
            }
            return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $candidate $side]]]
        }
    }
    return "n/a"
}

proc write_stage {name {write_def 1}} {
    write_db [file join $::results_dir $name.odb]
    if {$write_def} {
        write_def [file join $::results_dir $name.def]
    }
}

proc finish_stage {name {write_def 1} {extra {}}} {
    write_stage $name $write_def
    stage_figures $name $extra
}

# Violations listed in a report of the router's checker
proc route_violations {path} {
    set count 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $handle
    return $count
}

# Masters that carry no logic, left out of netlists for simulation and
# equivalence
proc physical_only_cells {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Figures of a stage, one per line; extra holds further name and value pairs
proc stage_figures {name {extra {}}} {
    set block [ord::get_db_block]
    set cells [llength [$block getInsts]]
    set slvt 0
    set standard 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] ||
            [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        incr standard
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set slvt_share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
    set util [expr {100.0 * [placed_area] / [core_area_free]}]

    # One corner up to placement; setup at SS and hold at FF behind the tree
    set figures [dict create]
    if {[llength [sta::scenes]] > 1} {
        dict set figures setup_wns_ps [scene_slack slow max]
        dict set figures setup_tns_ps [scene_slack slow tns]
        dict set figures hold_wns_ps [scene_slack fast min]
    } else {
        set wns "n/a"
        if {![catch {sta::worst_slack_cmd max} slack]} {
            set wns [format %.1f [sta::time_sta_ui $slack]]
        }
        dict set figures setup_wns_ps $wns
        if {![catch {sta::total_negative_slack_cmd max} slack]} {
            dict set figures setup_tns_ps [format %.1f [sta::time_sta_ui $slack]]
        }
    }
    set figures [dict merge $figures $extra]

    set report [open [file join $::results_dir reports $name.figures] w]
    puts $report [format "%-14s %s" stage $name]
    puts $report [format "%-14s %d" cells $cells]
    puts $report [format "%-14s %.2f" utilization $util]
    dict for {key value} $figures {
        puts $report [format "%-14s %s" $key $value]
    }
    puts $report [format "%-14s %.1f" slvt_pct $slvt_share]
    close $report
    set line [format "figures %s: cells %d, utilization %.2f%%" $name $cells $util]
    dict for {key value} $figures {
        append line ", $key $value"
    }
    puts [format "%s, SLVT %.1f%%" $line $slvt_share]
}

# The cells of the failing setup paths go to SLVT, one path at a time from
# the worst, instead of a repair with SLVT free, which sizes every cell
# together and turned a fifth of them to SLVT for a 50 ps miss
proc swap_failing_paths_to_slvt {path_count} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} {
                continue
            }
            set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$faster ne "NULL"} {
                $inst swapMaster $faster
                incr swapped
            }
        }
    }
    puts "SLVT: $swapped cells on failing paths swapped"
    return $swapped
}
