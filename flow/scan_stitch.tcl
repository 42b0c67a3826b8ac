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

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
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

set flops {}
set flop_domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan_stitch: no clock port found behind [$inst getName]"
    }
    lappend flops $inst
    dict set flop_domain $inst $port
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
set core_side [lsort -integer -index 1 $core_side]

proc down_and_up {entries} {
    if {[llength $entries] == 0} {
        return {}
    }
    set by_x [lsort -integer -index 1 $entries]
    set half [expr {([llength $by_x] + 1) / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $down $up] {lindex $entry 0}]
}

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
