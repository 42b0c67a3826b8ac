# =============================================================================
# common.tcl: loading and saving shared by the layout stages
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(PNR_THREADS)

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(PNR_SDC)
    source $::rc_script
    set_dont_use $::dont_use_cells
    set_dont_use $::slvt_cells
}

proc read_stage {name} {
    read_libraries
    read_db [file join $::results_dir $name.odb]
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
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

proc finish_stage {name {write_def 1}} {
    set block [ord::get_db_block]
    write_db [file join $::results_dir $name.odb]
    if {$write_def} {
        write_def [file join $::results_dir $name.def]
    }

    # Stage figures
    set cells [llength [$block getInsts]]
    set slvt 0
    set standard 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr standard
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set slvt_share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
    set util [expr {100.0 * [placed_area] / [core_area_free]}]
    set wns "n/a"
    if {![catch {sta::worst_slack_cmd max} slack]} {
        set wns [format %.1f [sta::time_sta_ui $slack]]
    }
    set report [open [file join $::results_dir reports $name.figures] w]
    puts $report [format "%-14s %s" stage $name]
    puts $report [format "%-14s %d" cells $cells]
    puts $report [format "%-14s %.2f" utilization $util]
    puts $report [format "%-14s %s" setup_wns_ps $wns]
    puts $report [format "%-14s %.1f" slvt_pct $slvt_share]
    close $report
    puts [format "figures %s: cells %d, utilization %.2f%%, worst setup slack %s ps, SLVT %.1f%%" \
              $name $cells $util $wns $slvt_share]
}
