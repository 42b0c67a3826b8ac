# =============================================================================
# cones.tcl: changed cones copied into the routed database
# =============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_start_db

set block [ord::get_db_block]
set db [ord::get_db]
start_touched_nets 12_cones
set report_dir [file join $results_dir reports]
file mkdir $report_dir

# =============================================================================
# Edits
# =============================================================================

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cones: no master $name"
    }
    return $master
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "cones: no cell $name in the database"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cones: $inst_name has no pin $pin"
    }
    return $iterm
}

# An input port is taken behind its port buffer, where it has one
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "cones: no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

set output_count 0
proc resolve_net {reference} {
    set block [ord::get_db_block]
    if {[regexp {^old:(.*)/([^/]+)$} $reference -> inst_name pin]} {
        set net [[find_iterm $inst_name $pin] getNet]
        if {$net eq "NULL"} {
            error "cones: $inst_name/$pin drives no net"
        }
        return $net
    }
    if {[regexp {^new:(.*)/([^/]+)$} $reference -> inst_name pin]} {
        set iterm [find_iterm $inst_name $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr ::output_count
            set net [odb::dbNet_create $block "$::eco_prefix\_q_$::output_count"]
            $iterm connect $net
        }
        return $net
    }
    if {[regexp {^port:(.*)$} $reference -> port]} {
        return [port_net $port]
    }
    set net [$block findNet $reference]
    if {$net eq "NULL"} {
        error "cones: no net $reference"
    }
    return $net
}

# Register inputs whose cone changed lose their old net, which the sweep
# below follows back
set released {}
set new_names {}
set clock_siblings [dict create]
set gate_siblings [dict create]
set sinks 0

set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split $line " "]
    set kind [lindex $words 0]
    switch -- $kind {
        cell {
            lassign $words - name master_name
            odb::dbInst_create $block [find_master $master_name] $name
            lappend new_names $name
        }
        flop {
            lassign $words - name master_name
            if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
                error "cones: no scan flop for $master_name ($name)"
            }
            set inst [odb::dbInst_create $block [find_master $scan_cell_prefix$drive$suffix] [db_name $name]]
            lappend new_names [$inst getName]
        }
        gate {
            lassign $words - name master_name
            set inst [odb::dbInst_create $block [find_master $master_name] [db_name $name]]
            dict set gate_siblings $name [lrange $words 3 end]
            lappend new_names [$inst getName]
        }
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        pin {
            lassign $words - inst_name pin reference
            [find_iterm $inst_name $pin] connect [resolve_net $reference]
        }
        sink {
            lassign $words - inst_name pin reference
            set iterm [find_iterm $inst_name $pin]
            set old_net [$iterm getNet]
            $iterm disconnect
            if {$old_net ne "NULL"} {
                lappend released $old_net
            }
            $iterm connect [resolve_net $reference]
            incr sinks
        }
        clock {
            set name [lindex $words 1]
            dict set clock_siblings $name [lrange $words 2 end]
        }
        port {
            lassign $words - port reference
            set bterm [$block findBTerm $port]
            set old_net [$bterm getNet]
            $bterm disconnect
            lappend released $old_net
            $bterm connect [resolve_net $reference]
            incr sinks
        }
        default {
            error "cones: unknown edit '$line'"
        }
    }
}
close $handle

# New registers take the clock net of a start register clocked as they are;
# the placement stage picks the nearest one
dict for {name siblings} $clock_siblings {
    set clock_net "NULL"
    foreach sibling $siblings {
        if {[string match gate:* $sibling]} {
            set gate [find_inst [string range $sibling 5 end]]
            set clock_net [resolve_net "new:[$gate getName]/GCLK"]
            break
        }
        set inst [$block findInst $sibling]
        if {$inst ne "NULL"} {
            set clock_net [[$inst findITerm CLK] getNet]
            break
        }
    }
    if {$clock_net eq "NULL"} {
        error "cones: no clock found for $name"
    }
    [find_iterm $name CLK] connect $clock_net
}
dict for {name siblings} $gate_siblings {
    set sibling [find_inst [lindex $siblings 0]]
    [find_iterm $name CLK] connect [[$sibling findITerm CLK] getNet]
}

# =============================================================================
# Sweep
# =============================================================================

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
        return 0
    }
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

note_touched_nets $released

set swept {}
set pending [lsort -unique [lmap net $released {$net getName}]]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_logic [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            lappend pending [$input_net getName]
        }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# =============================================================================
# First places
# =============================================================================

# Each new cell starts at the mean of the placed cells it connects to; cells
# that reach only other new cells take their place in later rounds
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach name $new_names {
        if {[dict exists $placed $name]} {
            continue
        }
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[$other_inst getPlacementStatus] ni {PLACED LOCKED FIRM} &&
                    ![dict exists $placed [$other_inst getName]]} {
                    continue
                }
                lassign [inst_center $other_inst] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $name 1
        incr moved
    }
    if {$moved == 0} {
        break
    }
}
foreach name $new_names {
    if {![dict exists $placed $name]} {
        error "cones: $name connects to no placed cell"
    }
}

write_new_cell_names 12_cones $new_names
set report [open [file join $report_dir 12_cones_swept.txt] w]
puts $report "# Start cells removed by the sweep: name master"
foreach entry $swept {
    puts $report [join $entry " "]
}
close $report

puts "cones: [llength $new_names] cells added, $sinks start inputs reconnected, [llength $swept] dead cells swept"
finish_stage 12_cones 1 [list cells_added [llength $new_names] cells_swept [llength $swept]]
