# =============================================================================
# hold_classes.tcl: hold cells of a database, their chains and classes
# =============================================================================

# Sourced by the hold buffer count and by the hold cause report, after the
# database is read. hold_classes returns a dict: count and area_um2 by
# class, total, ends, the far ends of the chains, each with its class and
# the number of hold cells in the chains to it, and cells, the class of
# each hold cell.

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

proc hold_classes {block} {
    # Scan shift where any end is a scan input, SRAM input where any end is a
    # macro pin, port where the chain starts or ends at a port, and functional
    # otherwise
    array set count {scan_shift 0 sram_input 0 port 0 functional 0}
    set area_um2 [dict create scan_shift 0.0 sram_input 0.0 port 0.0 functional 0.0]
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    # Far ends of the chains, each with its class and the hold cells before it
    set ends [dict create]
    set cell_classes [dict create]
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
        dict set cell_classes [$inst getName] $class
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
    return [dict create count [array get count] area_um2 $area_um2 total $total ends $ends cells $cell_classes]
}
