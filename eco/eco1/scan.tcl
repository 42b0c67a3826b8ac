# =============================================================================
# scan.tcl: new flops stitched into the balanced chains
# =============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_clocked_stage 13_place

set block [ord::get_db_block]
set new_names [new_cell_names 13_place]
start_touched_nets 14_scan

# =============================================================================
# Chains of the start database
# =============================================================================

# chains: index -> list of {kind name domain}; ports: index -> {scan_in scan_out}
set chains [dict create]
set ports [dict create]
set domain_of [dict create]
set handle [open $::env(ECO_START_CHAINS)]
while {[gets $handle line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        chain {
            set chain [lindex $words 1]
            dict set chains $chain {}
            dict set ports $chain [lrange $words 2 3]
        }
        flop -
        lockup {
            dict lappend chains $chain [lrange $words 0 2]
            dict set domain_of [lindex $words 1] [lindex $words 2]
        }
    }
}
close $handle

proc element_input {entry} {
    lassign $entry kind name
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "scan: no cell $name"
    }
    return [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
}

proc element_output {entry} {
    lassign $entry kind name
    set inst [[ord::get_db_block] findInst $name]
    set iterm [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${::eco_prefix}_scan_[$inst getId]_qn"]
        $iterm connect $net
    }
    return $net
}

# The input behind element INDEX of a chain: the next element's scan input,
# or the chain's output port
proc next_input {chain index} {
    set elements [dict get $::chains $chain]
    if {$index + 1 < [llength $elements]} {
        return [element_input [lindex $elements [expr {$index + 1}]]]
    }
    return [[ord::get_db_block] findBTerm [lindex [dict get $::ports $chain] 1]]
}

# Cells left driving nothing once a scan net is cut, hold buffers mostly
proc sweep_from {net} {
    set swept 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return $swept
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return $swept
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[$inst findITerm CLK] ne "NULL" || [llength $inputs] != 1} {
            return $swept
        }
        set next [[lindex $inputs 0] getNet]
        lappend ::swept_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr swept
        set net $next
    }
    return $swept
}

proc insert_after {chain index entry} {
    set target [next_input $chain $index]
    set net [$target getNet]
    $target disconnect
    [element_input $entry] connect $net
    $target connect [element_output $entry]
    note_touched_nets [list $net [element_output $entry]]
    dict set ::chains $chain [linsert [dict get $::chains $chain] [expr {$index + 1}] $entry]
}

proc remove_at {chain index} {
    set elements [dict get $::chains $chain]
    set entry [lindex $elements $index]
    set input [element_input $entry]
    set feed [$input getNet]
    set target [next_input $chain $index]
    set old [$target getNet]
    $target disconnect
    $input disconnect
    $target connect $feed
    note_touched_nets [list $feed $old]
    sweep_from $old
    dict set ::chains $chain [lreplace $elements $index $index]
    return $entry
}

# =============================================================================
# New flops
# =============================================================================

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set source [$driver getInst]
        set pin [$source findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [lindex [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        }
        set net [$pin getNet]
    }
    error "scan: no clock port behind [$inst getName]"
}

# A flop may follow an element of its own domain whose successor is of that
# domain too, so that the lockup latch and the chain ends stay where they are
#
# Each slot comes with the places that its cost counts from: the cell that
# drives the successor's scan input (unless it is a link buffer, whose wire
# is no functional net) and the successor itself
proc slots {domain} {
    set block [ord::get_db_block]
    set found {}
    dict for {chain elements} $::chains {
        set last [expr {[llength $elements] - 1}]
        for {set index 0} {$index < $last} {incr index} {
            lassign [lindex $elements $index] kind name element_domain
            lassign [lindex $elements [expr {$index + 1}]] next_kind next_name next_domain
            if {$kind eq "flop" && $next_kind eq "flop" && $element_domain eq $domain && $next_domain eq $domain} {
                set next [$block findInst $next_name]
                set driver [$block findInst $name]
                set free 0
                set net [[$next findITerm SI] getNet]
                if {$net ne "NULL"} {
                    set driver_pin [net_driver $net]
                    if {$driver_pin ne ""} {
                        set driver [$driver_pin getInst]
                        set free [expr {[$driver getName] in $::link_buffers}]
                    }
                }
                lappend found [list $chain $name {*}[inst_center $driver] $free {*}[inst_center $next]]
            }
        }
    }
    return $found
}

proc slot_cost {slot x y} {
    lassign $slot - - driver_x driver_y free next_x next_y
    set cost [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {!$free} {
        set cost [expr {$cost + abs($driver_x - $x) + abs($driver_y - $y)}]
    }
    return $cost
}

proc chain_length {chain} {
    set count 0
    foreach entry [dict get $::chains $chain] {
        incr count [expr {[lindex $entry 0] eq "flop"}]
    }
    return $count
}

proc index_of {chain name} {
    set index 0
    foreach entry [dict get $::chains $chain] {
        if {[lindex $entry 1] eq $name} {
            return $index
        }
        incr index
    }
    error "scan: $name is not in chain $chain"
}

proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set swept_cells {}
set link_buffers {}
set new_flops {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {[string match $scan_cell_prefix* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}

# Each new flop follows its nearest slot; its scan enable is that flop's
foreach inst $new_flops {
    set domain [clock_domain $inst]
    set best ""
    set best_distance 0
    lassign [inst_center $inst] x y
    foreach slot [slots $domain] {
        lassign $slot chain name
        set gap [slot_cost $slot $x $y]
        if {$best eq "" || $gap < $best_distance} {
            set best $slot
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "scan: no place in a chain for [$inst getName] on $domain"
    }
    lassign $best chain name
    insert_after $chain [index_of $chain $name] [list flop [$inst getName] $domain]
    [$inst findITerm SE] connect [[[$block findInst $name] findITerm SE] getNet]
    puts "scan: [$inst getName] ($domain) after $name in chain $chain, [format %.1f [expr {$best_distance / 1000.0}]] um"
}

# =============================================================================
# Balance
# =============================================================================

# Each chain gets its share of the flops, the longest first taking one more.
# New clk flops of chains above their share move to the chains below it,
# each to the slot nearest to it. Such a link can cross most of the block,
# so a buffer at each end keeps the long scan wire off the functional nets.
set total 0
foreach chain [dict keys $chains] {
    incr total [chain_length $chain]
}
set count [dict size $chains]
set share [expr {$total / $count}]
set extra [expr {$total % $count}]
set target [dict create]
set ranked [lsort -integer -decreasing -index 1 [lmap chain [dict keys $chains] {list $chain [chain_length $chain]}]]
set rank 0
foreach entry $ranked {
    dict set target [lindex $entry 0] [expr {$share + ($rank < $extra ? 1 : 0)}]
    incr rank
}

proc scan_buffer {net near name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_link_buffer] $name]
    set output [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$near getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::link_buffers [$buffer getName]
    return $output
}

set moves 0
set new_flop_names [lmap inst $new_flops {$inst getName}]
while 1 {
    set over {}
    set under {}
    foreach chain [lsort -integer [dict keys $chains]] {
        set surplus [expr {[chain_length $chain] - [dict get $target $chain]}]
        if {$surplus > 0} {
            lappend over $chain
        } elseif {$surplus < 0} {
            lappend under $chain
        }
    }
    if {[llength $under] == 0} {
        break
    }
    set open_slots {}
    foreach slot [slots clk] {
        if {[lindex $slot 0] in $under} {
            lappend open_slots $slot
        }
    }
    # New flops move first; a chain with none left to give, such as chain 7
    # with the new reg_clk flops, gives start flops
    set best ""
    set best_distance 0
    foreach chain $over {
        set elements [dict get $chains $chain]
        set last [expr {[llength $elements] - 1}]
        set movable [lmap entry $elements {expr {[lindex $entry 1] in $new_flop_names && [lindex $entry 2] eq "clk" ? [lindex $entry 1] : [continue]}}]
        for {set index 1} {$index < $last} {incr index} {
            lassign [lindex $elements $index] kind name domain
            if {$domain ne "clk" || ([llength $movable] > 0 && $name ni $new_flop_names)} {
                continue
            }
            lassign [lindex $elements [expr {$index - 1}]] previous_kind - previous_domain
            lassign [lindex $elements [expr {$index + 1}]] next_kind - next_domain
            if {$previous_kind ne "flop" || $previous_domain ne "clk" || $next_kind ne "flop" || $next_domain ne "clk"} {
                continue
            }
            lassign [inst_center [$block findInst $name]] x y
            foreach slot $open_slots {
                lassign $slot slot_chain slot_name
                set gap [slot_cost $slot $x $y]
                if {$best eq "" || $gap < $best_distance} {
                    set best [list $chain $name $slot_chain $slot_name]
                    set best_distance $gap
                }
            }
        }
    }
    if {$best eq ""} {
        error "scan: no new flop can move to chains $under"
    }
    lassign $best from name to after
    set entry [remove_at $from [index_of $from $name]]
    set index [index_of $to $after]
    set inst [$block findInst $name]
    if {$best_distance > $scan_link_distance * [$block getDbUnitsPerMicron]} {
        # the slot's successor and this flop read their scan data through
        # buffers next to its driver
        set target_pin [next_input $to $index]
        set feed [$target_pin getNet]
        set near_after [$block findInst $after]
        set into [scan_buffer $feed $near_after "${eco_prefix}_scan_link_[incr moves]a"]
        $target_pin disconnect
        [$inst findITerm SI] connect $into
        set out [scan_buffer [element_output $entry] $inst "${eco_prefix}_scan_link_${moves}b"]
        $target_pin connect $out
        dict set chains $to [linsert [dict get $chains $to] [expr {$index + 1}] $entry]
        note_touched_nets [list $feed $into $out [element_output $entry]]
    } else {
        insert_after $to $index $entry
        incr moves
    }
    puts "scan: $name moved from chain $from to chain $to after $after, [format %.1f [expr {$best_distance / 1000.0}]] um"
}

# =============================================================================
# Chains file
# =============================================================================

set chain_file [open [file join $results_dir scan_chains.txt] w]
puts $chain_file "# Scan chains of $design_top in shift order, from scan_in to scan_out."
puts $chain_file "# Every scan flop passes its data inverted (QN), so a chain inverts once per flop."
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT FLOPS, then one line per cell: flop NAME CLOCK or lockup NAME CLOCK"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $ports $chain] scan_in scan_out
    puts $chain_file "chain $chain $scan_in $scan_out [chain_length $chain]"
    lappend lengths [chain_length $chain]
    foreach entry [dict get $chains $chain] {
        puts $chain_file [join $entry " "]
    }
}
puts $chain_file "end"
close $chain_file

set report [open [file join $results_dir reports 14_scan_swept.txt] w]
puts $report "# Start cells removed from cut scan nets: name master"
foreach entry $swept_cells {
    puts $report [join $entry " "]
}
close $report

set low [tcl::mathfunc::min {*}$lengths]
set high [tcl::mathfunc::max {*}$lengths]
write_new_cell_names 14_scan [concat $new_names $link_buffers]
puts "scan: [llength $new_flops] flops stitched, $moves moved between chains, [llength $link_buffers] link buffers, chains of $low to $high flops, [llength $swept_cells] cells swept"
if {$high - $low > 1} {
    error "scan: chains of $low to $high flops"
}
finish_stage 14_scan 1 [list scan_flops_added [llength $new_flops] scan_moves $moves chain_min $low chain_max $high]
