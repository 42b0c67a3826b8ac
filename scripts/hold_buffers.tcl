# =============================================================================
# hold_buffers.tcl: hold buffers of a stage, counted by class
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(HOLD_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db [file join $results_dir $stage.odb]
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
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set class functional
    set kinds {}
    foreach sink [chain_sinks $inst] {
        lassign $sink kind object
        if {$kind eq "port"} {
            lappend kinds port
            continue
        }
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
