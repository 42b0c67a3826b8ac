# =============================================================================
# grade_paths.tcl: path classes of a routed layout at the grade's clock
# =============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. g15 flow settings.tcl]

proc need_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        error "$name does not name a readable file"
    }
    return $::env($name)
}

# Unit of a cell by its name; cells that repair or the ECOs added carry none
proc unit_of {name} {
    if {[regexp {^g_lane\[\d+\]\.u_lane\.u_bfly_r(\d)\.} $name -> radix]} {
        return "radix-$radix butterfly"
    }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.rounding} $name]} {
        return rounding
    }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} {
        return "lane control"
    }
    if {[string match g_set* $name]} {
        return sram_bank
    }
    if {[regexp {^u_([a-z_]+?)(_gate)?\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^_\d+_$} $name]} {
        return "top level"
    }
    return ""
}

proc class_paths {selectors count slack_max} {
    set found {}
    foreach selector $selectors {
        lappend found {*}[find_timing_paths -path_delay max {*}$selector -group_path_count $count \
                              -slack_max $slack_max]
    }
    return $found
}

proc run_classes {} {
    set layout [need_file GRADE_LAYOUT]
    set spef [need_file GRADE_SPEF]
    set sdc [need_file GRADE_SDC]

    read_libraries slow
    read_db $layout
    read_spef $spef

    # Every driver that the parasitics miss must drive no load
    with_output_to_variable notes {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $notes]} {
        error "no parasitic annotation count"
    }
    set loaded 0
    foreach line [split $notes "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr loaded
        }
    }
    if {$loaded > 0} {
        error "$loaded loaded nets have no parasitics in $spef"
    }

    # Port budgets count from the mean clock arrival at the registers
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Path classes
    set ram g_set*.u_bank.u_ram
    set lane g_lane*.u_lane
    set classes [list \
        rounding [list [list -to [get_pins "$lane.rounding*.u_round_sat.*/D $lane.y*/D"]]] \
        "radix-3 multiplier" [list [list -to [get_pins "$lane.u_bfly_r3.m_*/D $lane.u_bfly_r3.z?_*_q5*/D"]]] \
        "radix-5 multiplier" [list [list -to [get_pins "$lane.u_bfly_r5.q_*/D $lane.u_bfly_r5.k?_*/D \
                                                        $lane.u_bfly_r5.z?_*_q5*/D"]]] \
        "radix-2 multiplier" [list [list -to [get_pins "$lane.u_bfly_r2.u_cmul.*/D $lane.u_bfly_r2.product_*/D"]]] \
        "read crossbar" [list [list -to [get_pins "$lane.u_bfly_r2.u_q*/D $lane.u_bfly_r2.v_q*/D \
                                                   $lane.u_bfly_r3.?_q1*/D $lane.u_bfly_r5.x?_q*/D"]]] \
        "write crossbar" [list [list -from [get_cells "$lane.y* u_addr_gen.lane_write_select*"] \
                                     -to [get_pins g_set*.u_bank.data_q*/D]]] \
        "bank rows" [list [list -to [get_pins "u_line_in.write_row*/D u_line_out.read_row*/D u_addr_gen.*_row*/D"]]] \
        sequencer [list [list -to [get_pins u_sequencer.*/D]]] \
        "SRAM read" [list [list -through [get_pins $ram/rd_out*]]] \
        "SRAM inputs" [list [list -to [get_pins "$ram/addr_in* $ram/wd_in* $ram/ce_in $ram/we_in"]]] \
        "input stream" [list [list -from [get_ports {in_valid in_first in_data[*]}]] \
                             [list -to [get_ports in_ready]]] \
        "output stream" [list [list -to [get_ports {out_valid out_first out_data[*]}]] \
                              [list -from [get_ports out_ready]]] \
        "register port" [list [list -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]] \
                              [list -to [get_ports {reg_ack reg_rdata[*]}]]] \
        "clk to reg_clk" [list [list -from [get_clocks clk] -to [get_clocks reg_clk]]] \
        "reg_clk to clk" [list [list -from [get_clocks reg_clk] -to [get_clocks clk]]] \
        "reset inputs" [list [list -from [get_ports {rst_n reg_rst_n}]]]]

    # Every failing endpoint, one path each, so that the classes and the
    # units below account for the same set
    set all_failing [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -slack_max 0] {
        dict set all_failing [get_full_name [$path_end pin]] $path_end
    }

    set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
    puts [format "worst setup slack by path class at SS, clk at %.1f ps (%s)" $period $sdc]
    puts [format "%-20s %9s %8s  %s" class "slack ps" failing "worst endpoint"]
    set empty {}
    set classed [dict create]
    dict for {name selectors} $classes {
        set worst ""
        foreach path_end [class_paths $selectors 1 1e30] {
            if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            lappend empty $name
            puts [format "%-20s %9s" $name none]
            continue
        }
        set ends [dict create]
        foreach path_end [class_paths $selectors 1000000 0] {
            dict set ends [get_full_name [$path_end pin]] 1
        }
        foreach end [dict keys $ends] {
            if {![dict exists $all_failing $end]} {
                error "class $name fails at $end, which the failing endpoints do not hold"
            }
            dict incr classed $end
        }
        puts [format "%-20s %9.1f %8d  %s" $name [sta::time_sta_ui [$worst slack]] [dict size $ends] \
                  [get_full_name [$worst pin]]]
    }

    # The last class holds every failing endpoint that no class above takes
    set others {}
    set other_worst ""
    dict for {end path_end} $all_failing {
        if {[dict exists $classed $end]} {
            continue
        }
        lappend others $end
        if {$other_worst eq "" || [$path_end slack] < [$other_worst slack]} {
            set other_worst $path_end
        }
    }
    if {$other_worst eq ""} {
        puts [format "%-20s %9s %8d" "other" - 0]
    } else {
        puts [format "%-20s %9.1f %8d  %s" "other" [sta::time_sta_ui [$other_worst slack]] [llength $others] \
                  [get_full_name [$other_worst pin]]]
    }
    set shared 0
    foreach count [dict values $classed] {
        if {$count > 1} {
            incr shared
        }
    }
    set total_failing [dict size $all_failing]
    puts [format "failing endpoints %d: %d in the classes (%d in more than one), %d in no class" \
              $total_failing [dict size $classed] $shared [llength $others]]
    if {[dict size $classed] + [llength $others] != $total_failing} {
        error "the classes and the last class hold [expr {[dict size $classed] + [llength $others]}]\
               of $total_failing failing endpoints"
    }
    if {[llength $others] > 0} {
        set other_units [dict create]
        foreach end $others {
            set pin [get_pins -quiet $end]
            if {[llength $pin] == 0} {
                set unit port
            } else {
                set unit [unit_of [get_full_name [get_cells -of_objects $pin]]]
            }
            dict lappend other_units [expr {$unit eq "" ? "top level" : $unit}] $end
        }
        puts "failing endpoints in no class, by unit"
        foreach unit [lsort [dict keys $other_units]] {
            set ends [lsort [dict get $other_units $unit]]
            set shown [lrange $ends 0 2]
            puts [format "  %-18s %5d  %s%s" $unit [llength $ends] [join $shown {, }] \
                      [expr {[llength $ends] > 3 ? " and [expr {[llength $ends] - 3}] more" : ""}]]
        }
    }

    # Cells that the swap after LVT repair would take to SLVT, counted by
    # unit; a repair or ECO cell counts with the unit of its worst endpoint
    set block [ord::get_db_block]
    set standard 0
    set slvt_now 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr standard
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_now
        }
    }
    set counted [dict create]
    set by_unit [dict create]
    set ends_by_unit [dict create]
    # The swap's own path count; a test may lower it
    set path_count $::slvt_path_count
    if {[info exists ::env(GRADE_PATH_COUNT)]} {
        set path_count $::env(GRADE_PATH_COUNT)
    }
    set path_ends [find_timing_paths -path_delay max -group_path_count $path_count -slack_max 0]
    foreach path_end $path_ends {
        set end_unit [unit_of [get_full_name [get_cells -of_objects [$path_end pin]]]]
        if {$end_unit eq ""} {
            set end_unit "top level"
        }
        dict incr ends_by_unit $end_unit
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $counted $name]} {
                continue
            }
            dict set counted $name 1
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} {
                continue
            }
            if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
                continue
            }
            set unit [unit_of $name]
            if {$unit eq ""} {
                set unit $end_unit
            }
            dict incr by_unit $unit
        }
    }
    set swapped [tcl::mathop::+ 0 {*}[dict values $by_unit]]
    puts ""
    puts [format "cells on the %d failing paths (at most %d a group) that would go to SLVT" \
              [llength $path_ends] $path_count]
    puts [format "%-20s %8s %8s" unit endpoints cells]
    foreach unit [lsort -unique [concat [dict keys $by_unit] [dict keys $ends_by_unit]]] {
        set ends [expr {[dict exists $ends_by_unit $unit] ? [dict get $ends_by_unit $unit] : 0}]
        set cells [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0}]
        puts [format "%-20s %8d %8d" $unit $ends $cells]
    }
    puts [format "%-20s %8d %8d" total [llength $path_ends] $swapped]
    puts [format "SLVT %d of %d standard cells now, %d (%.2f%%) with the swap" $slvt_now $standard \
              [expr {$slvt_now + $swapped}] [expr {100.0 * ($slvt_now + $swapped) / $standard}]]

    if {[llength $empty] > 0} {
        error "no path in class: [join $empty {, }]"
    }
    if {[llength $path_ends] != $total_failing} {
        error "the unit table counts [llength $path_ends] of $total_failing failing endpoints"
    }
}

if {[catch {run_classes} message]} {
    puts "FAIL  grade paths: $message"
    exit 1
}
exit 0
