# =============================================================================
# clock_report.tcl: insertion delay and skew at the port registers
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# Targets of the specification for ASAP7: a port register lies within 5% of
# the period or 30 ps of its clock's mean arrival, whichever is wider, and
# register clock pins see at most 60 ps of slew at the typical corner.
# CLOCK_PORT_FLOOR replaces the bar by a bare number, for the self-test.
set port_share              0.05
set port_floor              30.0
if {[info exists ::env(CLOCK_PORT_FLOOR)]} {
    set port_share 0.0
    set port_floor $::env(CLOCK_PORT_FLOOR)
}
set typical_slew_limit      60.0
set port_patterns           {in_* out_* reg_* scan_in* scan_out*}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Registers that a port reaches through logic alone, forward from inputs and
# backward from outputs
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $::port_patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set seen [dict create]
        set frontier [list $net]
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach current $frontier {
                foreach iterm [$current getITerms] {
                    if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[dict exists $seen $inst] || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
                        continue
                    }
                    dict set seen $inst 1
                    if {[is_register $inst]} {
                        dict set found [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
                            continue
                        }
                        if {$inward ? [$other isOutputSignal] : [$other isInputSignal]} {
                            lappend next $other_net
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $found
}

proc run_report {} {
    set stage [need_env CLOCK_STAGE]
    set corner [need_env CLOCK_CORNER]
    if {$corner ni {slow fast typical}} {
        error "CLOCK_CORNER must be slow, fast or typical, not $corner"
    }
    need_env PNR_SDC
    set odb [file join $::results_dir $stage.odb]
    if {![file readable $odb]} {
        error "missing database $odb"
    }

    read_stage $stage $corner
    set ::clock_tree_built 1
    read_sdc $::env(PNR_SDC)
    set_propagated_clock [all_clocks]

    # Routed wires are extracted, placed ones estimated
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $::rcx_rules -for_timing
        set parasitics extracted
    } else {
        set_wire_rc -clock -layer $::clock_wire_layer
        estimate_parasitics -placement
        set parasitics estimated
    }

    set at_ports [port_registers]
    if {[dict size $at_ports] == 0} {
        error "no register is reached from a port"
    }

    puts "clock arrival at the registers of $stage, $corner corner, $parasitics wires (ps)"
    puts [format "%-8s %-8s %9s %9s %9s %9s %9s %6s %9s %7s %9s  %s" clock corner registers mean \
              earliest latest skew ports port_off bar slew verdict]
    set failures 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [sta::time_sta_ui [$clock period]]
        set bar [expr {max($::port_share * $period, $::port_floor)}]
        set arrivals {}
        set worst_slew 0.0
        set worst_port 0.0
        set worst_port_name ""
        set ports 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} {
                continue
            }
            set arrival [expr {($early + $late) / 2.0 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
            lappend arrivals [list $arrival [$inst getName]]
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
        }
        if {[llength $arrivals] == 0} {
            error "clock $name reaches no register through a tree"
        }
        set times [lmap entry $arrivals {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        foreach entry $arrivals {
            lassign $entry arrival inst_name
            if {![dict exists $at_ports $inst_name]} {
                continue
            }
            incr ports
            if {abs($arrival - $mean) >= $worst_port} {
                set worst_port [expr {abs($arrival - $mean)}]
                set worst_port_name $inst_name
            }
        }
        # SRAM clock pins, against the registers' mean
        set macro_offsets {}
        foreach pin [get_pins -hierarchical */$::macro_clock_pin] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![[$inst getMaster] isBlock] || [lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
                continue
            }
            set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
            lappend macro_offsets [expr {$arrival - $mean}]
        }

        set ok [expr {$worst_port <= $bar && ($corner ne "typical" || $worst_slew <= $::typical_slew_limit)}]
        if {!$ok} {
            incr failures
        }
        puts [format "%-8s %-8s %9d %9.1f %9.1f %9.1f %9.1f %6d %9.1f %7.1f %9.1f  %s" $name $corner \
                  [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $ports $worst_port \
                  $bar $worst_slew [expr {$ok ? "PASS" : "FAIL"}]]
        if {$worst_port_name ne ""} {
            puts "         farthest port register: $worst_port_name"
        }
        if {[llength $macro_offsets] > 0} {
            puts [format "         %d SRAM clock pins at %+.1f to %+.1f ps from the mean" [llength $macro_offsets] \
                      [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]]
        }
    }
    return $failures
}

if {[catch {run_report} failures]} {
    puts "FAIL  clock report could not run: $failures"
    exit 1
}
exit [expr {$failures > 0 ? 1 : 0}]
