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

source [file join [file dirname [info script]] hold_classes.tcl]

set classes [hold_classes $block]
array set count [dict get $classes count]
set area_um2 [dict get $classes area_um2]
set total [dict get $classes total]
set ends [dict get $classes ends]

# HOLD_CLASSES_OUT names a list of every hold cell and its class, for the
# layout picture
if {[info exists ::env(HOLD_CLASSES_OUT)] && $::env(HOLD_CLASSES_OUT) ne ""} {
    set handle [open $::env(HOLD_CLASSES_OUT) w]
    dict for {name class} [dict get $classes cells] {
        puts $handle "$name $class"
    }
    close $handle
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

# HOLD_CLASS_BOUNDS holds pairs of a class (or total) and its bound
if {[info exists ::env(HOLD_CLASS_BOUNDS)] && [string trim $::env(HOLD_CLASS_BOUNDS)] ne ""} {
    set bounds $::env(HOLD_CLASS_BOUNDS)
    if {[llength $bounds] % 2 != 0} {
        error "hold_buffers: HOLD_CLASS_BOUNDS is not a list of classes and bounds: $bounds"
    }
    set over 0
    foreach {class bound} $bounds {
        if {$class eq "total"} {
            set cells $total
        } elseif {[info exists count($class)]} {
            set cells $count($class)
        } else {
            error "hold_buffers: no class $class in HOLD_CLASS_BOUNDS"
        }
        set verdict [expr {$cells <= $bound ? "PASS" : "FAIL"}]
        puts [format "%s  hold cells %-12s %6d, bound %d" $verdict $class $cells $bound]
        incr over [expr {$cells > $bound}]
    }
    if {$over > 0} {
        puts "FAIL  hold cells: $over classes over their bounds"
        exit 1
    }
}

if {!$time_setup} {
    exit 0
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
