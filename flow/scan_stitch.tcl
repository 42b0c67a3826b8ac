# =============================================================================
# scan_stitch.tcl: scan chains stitched by location, scan enable tree
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 5_global_place

set block [ord::get_db_block]
set db [ord::get_db]

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# =============================================================================
# Clock domains
# =============================================================================

# The port behind a clock pin, then the clock gates passed on the way there
# from the pin outward, through buffers and inverters
proc clock_path {iterm} {
    set gates {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [concat [list [$bterm getName]] $gates]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
            lappend gates [$inst getName]
            set iterm $clock_pin
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}

proc clock_port {iterm} {
    return [lindex [clock_path $iterm] 0]
}

# Flops in the fan-in of a data pin, through at most a few gates
proc fanin_flops {iterm} {
    set found {}
    set frontier [list $iterm]
    set seen [dict create]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach pin $frontier {
            set net [$pin getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
                lappend found $inst
            } else {
                lappend next {*}[signal_inputs $inst]
            }
        }
        set frontier [lrange $next 0 63]
    }
    return $found
}

# A flop's gate is the clock gate that drives it, and its family is the gate
# nearest the port. Flops on the ungated clock take the port for both.
set flops {}
set flop_domain [dict create]
set flop_gate [dict create]
set flop_family [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set path [clock_path [$inst findITerm CLK]]
    if {$path eq ""} {
        error "scan_stitch: no clock port found behind [$inst getName]"
    }
    lappend flops $inst
    dict set flop_domain $inst [lindex $path 0]
    set gates [lrange $path 1 end]
    dict set flop_gate $inst [expr {[llength $gates] ? [lindex $gates 0] : [lindex $path 0]}]
    dict set flop_family $inst [lindex $path end]
}

set domains [lsort -unique [dict values $flop_domain]]
foreach domain $domains {
    if {$domain ni {clk reg_clk}} {
        error "scan_stitch: scan flops on clock port $domain, which is neither clk nor reg_clk"
    }
}

# A synchronizer's first stage takes its data from a flop of another clock.
# Every flop that captures from another clock is kept off the chain ends,
# which covers the synchronizers and costs nothing.
set first_stages [dict create]
foreach inst $flops {
    foreach source [fanin_flops [$inst findITerm D]] {
        set source_port [clock_port [$source findITerm CLK]]
        if {$source_port ne "" && $source_port ne [dict get $flop_domain $inst]} {
            dict set first_stages $inst 1
            break
        }
    }
}
puts "scan flops: [llength $flops] on [join $domains {, }], [dict size $first_stages] capture from the other clock"

# =============================================================================
# Chain order
# =============================================================================

# Chains take vertical strips of equal flop count, west to east, so that
# chain i lies under its ports on the north edge.  Within a strip the path
# runs south along its west half and back north along its east half.  All
# reg_clk flops start one chain, which then changes clock once, so that a
# single scan input is timed against reg_clk.
#
# Along that path the flops of one clock gate are kept together, and the
# gates of one family likewise. A shift path between two gated branches of
# the tree sees their skew at the fast corner and takes hold buffers, which
# a path within one branch does not.
set count [llength $flops]
set register_side {}
set core_side {}
foreach inst $flops {
    lassign [inst_center $inst] x y
    if {[dict get $flop_domain $inst] eq "reg_clk"} {
        lappend register_side [list $inst $x $y]
    } else {
        lappend core_side [list $inst $x $y]
    }
}

set dbu [$block getDbUnitsPerMicron]
set group_reach [expr {round(8.0 * $dbu)}]
set group_span [expr {round(40.0 * $dbu)}]
set compact_width [expr {10.0 * $dbu}]

# The flops of a narrow gate sort on their mean x, so that a strip or half
# boundary cuts at most one such gate
set gate_xs [dict create]
foreach entry [concat $register_side $core_side] {
    lassign $entry inst x y
    dict lappend gate_xs [dict get $flop_gate $inst] $x
}
set gate_key [dict create]
dict for {gate xs} $gate_xs {
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$high - $low <= $compact_width} {
        dict set gate_key $gate [expr {($low + $high) / 2.0}]
    }
}

proc sort_west_to_east {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set gate [dict get $::flop_gate $inst]
        set key [expr {[dict exists $::gate_key $gate] ? [dict get $::gate_key $gate] : $x}]
        lappend keyed [list $key $gate $x $entry]
    }
    set keyed [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
    return [lmap item $keyed {lindex $item 3}]
}

proc mean_y {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 2]}]
    }
    return [expr {$sum / [llength $entries]}]
}

# Flops within the reach of each other, directly or through others, form
# one cluster
proc link_clusters {entries reach} {
    set cells [dict create]
    set index 0
    foreach entry $entries {
        lassign $entry inst x y
        set parent($index) $index
        set cx [expr {$x / $reach}]
        set cy [expr {$y / $reach}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set cell [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
                if {![dict exists $cells $cell]} {
                    continue
                }
                foreach other [dict get $cells $cell] {
                    lassign [lindex $entries $other] other_inst ox oy
                    if {abs($ox - $x) + abs($oy - $y) > $reach} {
                        continue
                    }
                    set a $index
                    while {$parent($a) != $a} {
                        set a $parent($a)
                    }
                    set b $other
                    while {$parent($b) != $b} {
                        set b $parent($b)
                    }
                    set parent($a) $b
                }
            }
        }
        dict lappend cells [list $cx $cy] $index
        incr index
    }
    set clusters [dict create]
    for {set index 0} {$index < [llength $entries]} {incr index} {
        set root $index
        while {$parent($root) != $root} {
            set root $parent($root)
        }
        dict lappend clusters $root [lindex $entries $index]
    }
    return [dict values $clusters]
}

# A cluster taller than the span is cut into bands, so that the path does
# not run the length of a strip for one family and back for the next
proc cut_bands {entries span} {
    set ys [lmap entry $entries {lindex $entry 2}]
    set low [tcl::mathfunc::min {*}$ys]
    set bands [expr {([tcl::mathfunc::max {*}$ys] - $low) / $span + 1}]
    if {$bands == 1} {
        return [list $entries]
    }
    set height [expr {([tcl::mathfunc::max {*}$ys] - $low + 1) / double($bands)}]
    set by_band [dict create]
    foreach entry $entries {
        dict lappend by_band [expr {int(([lindex $entry 2] - $low) / $height)}] $entry
    }
    return [dict values $by_band]
}

# One half of a strip, run south (-decreasing) or north (-increasing): the
# clusters of each family in turn, and within a cluster one gate after
# another, each in the direction of travel
proc half_order {entries direction} {
    set by_family [dict create]
    foreach entry $entries {
        dict lappend by_family [dict get $::flop_family [lindex $entry 0]] $entry
    }
    set units {}
    dict for {family members} $by_family {
        foreach cluster [link_clusters $members $::group_reach] {
            foreach band [cut_bands $cluster $::group_span] {
                lappend units [list [mean_y $band] $band]
            }
        }
    }
    set order {}
    foreach unit [lsort $direction -real -index 0 $units] {
        set by_gate [dict create]
        foreach entry [lindex $unit 1] {
            dict lappend by_gate [dict get $::flop_gate [lindex $entry 0]] $entry
        }
        set gates {}
        dict for {gate members} $by_gate {
            lappend gates [list [mean_y $members] $members]
        }
        foreach gate [lsort $direction -real -index 0 $gates] {
            foreach entry [lsort $direction -integer -index 2 [lindex $gate 1]] {
                lappend order [lindex $entry 0]
            }
        }
    }
    return $order
}

proc down_and_up {entries} {
    set sorted [sort_west_to_east $entries]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [half_order [lrange $sorted 0 $half-1] -decreasing] \
                   [half_order [lrange $sorted $half end] -increasing]]
}

set core_side [sort_west_to_east $core_side]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$count / $scan_chain_count + ($chain < $count % $scan_chain_count ? 1 : 0)}]
    set leading {}
    if {$chain == $scan_register_chain} {
        if {[llength $register_side] > $length} {
            error "scan_stitch: [llength $register_side] reg_clk flops do not fit in one chain of $length"
        }
        set leading [down_and_up $register_side]
        incr length -[llength $register_side]
    }
    set strip [lrange $core_side $start [expr {$start + $length - 1}]]
    incr start $length
    set order [concat $leading [down_and_up $strip]]

    # A chain must not end on a synchronizer's first stage, so the nearest
    # earlier flop of the same clock takes the last place instead
    set last [expr {[llength $order] - 1}]
    if {[dict exists $first_stages [lindex $order $last]]} {
        set last_domain [dict get $flop_domain [lindex $order $last]]
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {![dict exists $first_stages $candidate] &&
                [dict get $flop_domain $candidate] eq $last_domain} {
                set order [lreplace $order $index $index]
                lappend order $candidate
                break
            }
        }
        if {[dict exists $first_stages [lindex $order end]]} {
            error "scan_stitch: chain $chain can only end on a synchronizer's first stage"
        }
    }
    lappend chains $order
}

set gate_changes 0
set family_changes 0
foreach order $chains {
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        incr gate_changes [expr {[dict get $flop_gate $previous] ne [dict get $flop_gate $inst]}]
        incr family_changes [expr {[dict get $flop_family $previous] ne [dict get $flop_family $inst]}]
    }
}
puts "scan order: $gate_changes changes of clock gate, $family_changes of gate family"

# =============================================================================
# Stitching
# =============================================================================

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_enable_buffer]
if {$lockup_master eq "NULL" || $buffer_master eq "NULL"} {
    error "scan_stitch: $lockup_cell or $scan_enable_buffer is not in the libraries"
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the netlist has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drivers left without loads once the scan outputs leave their tie nets
proc remove_dead_drivers {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [net_driver $net]
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        set net $next
    }
}

set chain_file [open [file join $results_dir scan_chains.txt] w]
puts $chain_file "# Scan chains of $design_top in shift order, from scan_in to scan_out."
puts $chain_file "# Every scan flop passes its data inverted (QN), so a chain inverts once per flop."
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT FLOPS, then one line per cell: flop NAME CLOCK or lockup NAME CLOCK"

set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    puts $chain_file "chain $chain $scan_in $scan_out [llength $order]"

    set previous_net [port_net $scan_in]
    set previous ""
    foreach inst $order {
        set domain [dict get $flop_domain $inst]
        if {$previous ne "" && [dict get $flop_domain $previous] ne $domain} {
            # Latch open while the launching clock is low holds the shift data
            # over the capturing clock's edge
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            lassign [inst_center $previous] x1 y1
            lassign [inst_center $inst] x2 y2
            $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set previous_net [output_net $latch Q "scan_lockup_${chain}_q"]
            puts $chain_file "lockup [$latch getName] [dict get $flop_domain $previous]"
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN "scan_${chain}_[$inst getId]_qn"]
        set previous $inst
        puts $chain_file "flop [$inst getName] $domain"
    }

    set out_bterm [$block findBTerm $scan_out]
    if {$out_bterm eq "NULL"} {
        error "scan_stitch: the netlist has no port $scan_out"
    }
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        remove_dead_drivers $old_net
    }
    $out_bterm connect $previous_net
}
puts $chain_file "end"
close $chain_file

# =============================================================================
# Scan enable tree
# =============================================================================

# Loads are cut into clusters of at most scan_enable_fanout across their
# longer side, and each cluster is driven by a buffer at its centre. The
# buffers are clustered the same way until the port drives few enough.
proc split_clusters {entries limit} {
    if {[llength $entries] <= $limit} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $entries]
    set clusters [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {[llength $sorted] * ($clusters / 2) / $clusters}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_clusters [lrange $sorted $half end] $limit]]
}

# Each clock domain gets a tree of its own from the port. The layout
# constraints time scan_en on clk, so its way to reg_clk registers is bound
# by the crossing limit after the clk tree's latency, and a short tree of
# their own keeps it off the long trunks of the core.
set enable_net [port_net scan_en]
set loads [dict create]
foreach inst $flops {
    lassign [inst_center $inst] x y
    dict lappend loads [dict get $flop_domain $inst] [list [$inst findITerm SE] $x $y]
}

# Clock gates whose test enable was tied off in synthesis join the tree, so
# that every gate is open during shift
set tied_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$net ne "NULL" && ($driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]])} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni $domains} {
        error "scan_stitch: clock gate [$inst getName] is on no known clock"
    }
    $test_enable disconnect
    if {$net ne "NULL"} {
        remove_dead_drivers $net
    }
    lassign [inst_center $inst] x y
    dict lappend loads $domain [list $test_enable $x $y]
    incr tied_gates
}
puts "clock gates: $tied_gates test enables were tied off and now take scan_en"

set buffers 0
set levels 0
dict for {domain domain_loads} $loads {
    set level 0
    while {[llength $domain_loads] > $scan_enable_fanout} {
        set next {}
        set index 0
        foreach cluster [split_clusters $domain_loads $scan_enable_fanout] {
            set xs [lmap entry $cluster {lindex $entry 1}]
            set ys [lmap entry $cluster {lindex $entry 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${domain}_${level}_$index"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "scan_enable_${domain}_${level}_$index"]
            [$buffer findITerm Y] connect $net
            foreach entry $cluster {
                [lindex $entry 0] connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set domain_loads $next
        incr level
    }
    foreach entry $domain_loads {
        [lindex $entry 0] connect $enable_net
    }
    set levels [expr {max($levels, $level)}]
}

puts [format "scan chains: %d of %d to %d flops, %d lockup latches" $scan_chain_count \
          [expr {$count / $scan_chain_count}] [expr {($count + $scan_chain_count - 1) / $scan_chain_count}] $lockups]
puts "scan enable: $buffers buffers in up to $levels levels"

estimate_parasitics -placement
finish_stage 6_scan_stitch
