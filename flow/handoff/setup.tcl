# =============================================================================
# setup.tcl: settings and loading shared by the hand-off scripts
# =============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set handoff_dir             $::env(HANDOFF_DIR)
set work_dir                [file join $handoff_dir work]
set routed_stage            [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "11_eco"}]
set routed_db               [file join $results_dir $routed_stage.odb]
file mkdir $work_dir

# Corner of a session, the suffix of its files and its name in headers
array set corner_suffix {
    slow                    ss
    fast                    ff
}
array set corner_title {
    slow                    SS
    fast                    FF
}

# The platform's LEF gives M8 and M9 no resistance, so they take the
# extraction rules' values, as in sign-off
set upper_layer_rc {
    M8                      8.4e-3
    M9                      8.9e-3
}

# =============================================================================
# Loading
# =============================================================================

proc read_routed_block {corners} {
    read_libraries $corners
    read_db $::routed_db
    foreach {layer resistance} $::upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

proc extract_routed_block {} {
    extract_parasitics -ext_model_file $::rcx_rules -for_timing
}

# =============================================================================
# Files
# =============================================================================

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Whole commands of an SDC file, with continued lines joined
proc sdc_commands {path} {
    set commands {}
    set pending ""
    foreach line [split [read_text $path] "\n"] {
        append pending $line "\n"
        if {[info complete $pending] && ![string match {*\\} [string trimright $line]]} {
            if {[string trim $pending] ne ""} {
                lappend commands [string trimright $pending "\n"]
            }
            set pending ""
        }
    }
    return $commands
}

# Lines that the router stamps at the head of what it writes, left out of
# the views so that they carry the project's own header
proc drop_tool_stamp {text} {
    set kept {}
    foreach line [split $text "\n"] {
        if {[regexp {generated-by:|^# libraries:} $line]} {
            continue
        }
        lappend kept $line
    }
    return [join $kept "\n"]
}
