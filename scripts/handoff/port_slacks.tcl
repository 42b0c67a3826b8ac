# =============================================================================
# port_slacks.tcl: worst slack at each port, flat or from a Liberty view
# =============================================================================

# The routed block with extracted parasitics (role flat) and a wrapper
# around its Liberty view (role model) are timed under the same constraints
set role $::env(CHECK_ROLE)
set sdc_file $::env(CHECK_SDC)
set out_file $::env(CHECK_OUT)

if {$role eq "flat"} {
    source [file join [file dirname [info script]] .. .. flow handoff setup.tcl]
    read_routed_block $::env(CHECK_CORNER)
    read_sdc $sdc_file
    extract_routed_block
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set head [format "die %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
} elseif {$role eq "model"} {
    set liberty $::env(CHECK_LIBERTY)
    set work_dir $::env(CHECK_WORK)
    set cell $::env(CHECK_CELL)
    read_liberty $liberty

    # Wrapper with the cell's pins as its ports, buses gathered by name
    set widths [dict create]
    set directions [dict create]
    set lib_pins [get_lib_pins -quiet $cell/*]
    if {[llength $lib_pins] == 0} {
        error "$liberty has no cell $cell"
    }
    foreach pin $lib_pins {
        set name [get_name $pin]
        set base $name
        set width 0
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {$bit + 1}]
        }
        if {[dict exists $widths $base]} {
            set width [expr {max($width, [dict get $widths $base])}]
        }
        dict set widths $base $width
        dict set directions $base [get_property $pin direction]
    }
    set wrapper [file join $work_dir [file rootname [file tail $liberty]]_wrapper.v]
    set handle [open $wrapper w]
    puts $handle "module view_wrapper ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $handle "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}]
    puts $handle "  $cell u_view ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design view_wrapper
    read_sdc $sdc_file
    set head "die none"
} else {
    error "CHECK_ROLE is flat or model, not $role"
}

set out [open $out_file w]
puts $out $head
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    puts $out [format "port %s %s %s %s" [get_name $port] $direction \
                   [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
puts "wrote $out_file"
