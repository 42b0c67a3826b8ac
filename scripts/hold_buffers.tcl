# =============================================================================
# hold_buffers.tcl: hold buffers of a stage, counted by class
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(HOLD_STAGE)

# With HOLD_SETUP set, the endpoints behind hold cells are also timed for
# setup at SS on extracted wires, with the flow's constraints and
# propagated clocks. HOLD_SETUP_REQUIRED_PS (0 unless given) is the setup
# slack that each of them must keep.
set time_setup [expr {[info exists ::env(HOLD_SETUP)] && $::env(HOLD_SETUP) ne ""}]
if {$time_setup} {
    set ::clock_tree_built 1
    read_stage $stage slow
    set_propagated_clock [all_clocks]
    foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
        set_layer_rc -layer $layer -resistance $resistance
    }
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_db [file join $results_dir $stage.odb]
}
set block [ord::get_db_block]

# Cells that hold repair inserts carry this prefix
set hold_prefix             hold

proc is_hold {inst} {
    return [string match "${::hold_prefix}*" [$inst getName]]
}

# Inverters and plain buffers are looked through, so that a chain ahead of
# an SRAM pin's inverter counts as an SRAM input
proc is_passive {inst} {
    return [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]
}

# Far ends of a chain of hold buffers: instance pins and block ports that
# the chain's last nets reach
proc chain_sinks {inst} {
    set sinks {}
    set frontier [list $inst]
    set seen [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach bterm [$net getBTerms] {
                    lappend sinks [list port [$bterm getName]]
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    if {[is_hold $load_inst] || [is_passive $load_inst]} {
                        if {![dict exists $seen [$load_inst getName]]} {
                            dict set seen [$load_inst getName] 1
                            lappend next $load_inst
                        }
                        continue
                    }
                    lappend sinks [list pin $load]
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

# Start of a chain: the driver of the first hold buffer's input net
proc chain_source {inst} {
    set current $inst
    while 1 {
        set input [$current findITerm A]
        set net [$input getNet]
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_hold $driver]} {
            return cell
        }
        set current $driver
    }
}

# Scan shift where any end is a scan input, SRAM input where any end is a
# macro pin, port where the chain starts or ends at a port, and functional
# otherwise
array set count {scan_shift 0 sram_input 0 port 0 functional 0}
set area_um2 [dict create scan_shift 0.0 sram_input 0.0 port 0.0 functional 0.0]
set dbu [$block getDbUnitsPerMicron]
set total 0
# Far ends of the chains, each with its class and the hold cells before it
set ends [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set class functional
    set kinds {}
    set inst_ends {}
    foreach sink [chain_sinks $inst] {
        lassign $sink kind object
        if {$kind eq "port"} {
            lappend kinds port
            lappend inst_ends [list port $object]
            continue
        }
        lappend inst_ends [list pin "[[$object getInst] getName]/[[$object getMTerm] getName]"]
        set master [[$object getInst] getMaster]
        if {[$master isBlock]} {
            lappend kinds sram
        } elseif {[[$object getMTerm] getName] eq "SI"} {
            lappend kinds scan
        } else {
            lappend kinds logic
        }
    }
    if {"scan" in $kinds} {
        set class scan_shift
    } elseif {"sram" in $kinds} {
        set class sram_input
    } elseif {"port" in $kinds || [chain_source $inst] eq "port"} {
        set class port
    }
    incr count($class)
    foreach end [lsort -unique $inst_ends] {
        if {[dict exists $ends $end]} {
            dict set ends $end cells [expr {[dict get $ends $end cells] + 1}]
            # an end takes the first class in this order of any chain to it
            set held [dict get $ends $end class]
            foreach order {scan_shift sram_input port functional} {
                if {$order eq $held || $order eq $class} {
                    dict set ends $end class $order
                    break
                }
            }
        } else {
            dict set ends $end [dict create class $class cells 1]
        }
    }
    set master [$inst getMaster]
    dict set area_um2 $class [expr {[dict get $area_um2 $class] + \
        [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr cells
    }
}

puts [format "hold buffers of %s" $stage]
puts [format "%-12s %8s %10s" class cells area_um2]
foreach class {scan_shift sram_input functional port} {
    puts [format "%-12s %8d %10.1f" $class $count($class) [dict get $area_um2 $class]]
}
puts [format "%-12s %8d" total $total]
puts [format "%-12s %8d" all_cells $cells]
if {$total != $count(scan_shift) + $count(sram_input) + $count(functional) + $count(port)} {
    error "hold_buffers: classes do not add up to $total"
}

if {!$time_setup} {
    return
}

# =============================================================================
# Setup at the ends of the chains
# =============================================================================

extract_parasitics -ext_model_file $::rcx_rules -for_timing
set required [expr {[info exists ::env(HOLD_SETUP_REQUIRED_PS)] ? $::env(HOLD_SETUP_REQUIRED_PS) : 0.0}]

set worst [dict create]
set ends_by_class [dict create]
set failing {}
set untimed {}
set near [dict create]
dict for {end data} $ends {
    lassign $end kind name
    set class [dict get $data class]
    dict incr ends_by_class $class
    if {$kind eq "port"} {
        set object [get_ports -quiet $name]
    } else {
        set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
        error "hold_buffers: no timing object for $kind $name"
    }
    # the property is in the constraints' unit, ps
    set slack_ps [get_property $object slack_max]
    if {![string is double -strict $slack_ps] || abs($slack_ps) > 1e9} {
        # an end that no setup path reaches (a tied or unclocked input)
        lappend untimed $name
        continue
    }
    if {![dict exists $worst $class] || $slack_ps < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack_ps $name [dict get $data cells]]
    }
    if {$slack_ps < $required} {
        lappend failing [list $slack_ps $name $class [dict get $data cells]]
    } elseif {$slack_ps < $required + 20.0} {
        dict incr near $class
    }
}

puts ""
puts [format "ends of hold cell chains timed for setup at SS (extracted wires), required %.1f ps" $required]
puts [format "%-12s %8s %8s %10s  %s" class ends "near" "worst ps" "worst end (hold cells in chains to it)"]
foreach class {scan_shift sram_input functional port} {
    set number [expr {[dict exists $ends_by_class $class] ? [dict get $ends_by_class $class] : 0}]
    set close [expr {[dict exists $near $class] ? [dict get $near $class] : 0}]
    if {[dict exists $worst $class]} {
        lassign [dict get $worst $class] slack_ps name cells
        puts [format "%-12s %8d %8d %10.1f  %s (%d)" $class $number $close $slack_ps $name $cells]
    } else {
        puts [format "%-12s %8d %8d %10s" $class $number $close -]
    }
}
puts "near: ends that keep the required slack by less than 20 ps"
puts [format "untimed ends %d%s" [llength $untimed] \
          [expr {[llength $untimed] ? ": [join [lrange [lsort $untimed] 0 4] {, }]" : ""}]]
puts [format "ends below the required setup slack %d" [llength $failing]]
foreach item [lrange [lsort -real -index 0 $failing] 0 19] {
    lassign $item slack_ps name class cells
    puts [format "  %8.1f ps  %-12s %2d hold cells  %s" $slack_ps $class $cells $name]
}
if {[dict size $ends] == 0 && $total > 0} {
    puts "FAIL  hold buffers: $total hold cells but no chain ends"
    exit 1
}
if {[llength $failing] > 0} {
    puts "FAIL  hold buffers: [llength $failing] ends behind hold cells have less than $required ps of setup slack"
    exit 1
}
puts "PASS  hold buffers: every timed end behind hold cells keeps $required ps of setup slack"
