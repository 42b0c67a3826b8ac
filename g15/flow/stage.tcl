# =============================================================================
# stage.tcl: one released layout stage run with the grade's settings
# =============================================================================

# GRADE_STAGE names a released stage script. It reads flow/settings.tcl
# through flow/common.tcl; the grade's settings are read right after it, so
# that each value the grade changes takes the released one's place and every
# other setting stays the released engine's. The grade's own stages run
# through here too, so that all of them see one set of settings.
#
# GRADE_SETTINGS, where set, lists the settings files to read there, in
# order, each over the one before: a layout built on the grade names the
# grade's file first and its own after it. Unset, the grade's file alone.

set grade_settings [list [file normalize [file join [file dirname [info script]] settings.tcl]]]
if {[info exists ::env(GRADE_SETTINGS)] && [string trim $::env(GRADE_SETTINGS)] ne ""} {
    set grade_settings {}
    foreach path $::env(GRADE_SETTINGS) {
        if {![file exists $path]} {
            error "stage.tcl: settings file $path in GRADE_SETTINGS does not exist"
        }
        lappend grade_settings [file normalize $path]
    }
}

rename source released_source
proc source {args} {
    set result [uplevel 1 [list released_source {*}$args]]
    set path [file normalize [lindex $args end]]
    if {[file tail $path] eq "settings.tcl" && $path ni $::grade_settings} {
        foreach settings $::grade_settings {
            uplevel #0 [list released_source $settings]
        }
    } elseif {[file tail $path] eq "common.tcl"} {
        grade_stage_inputs
        grade_tree_script
    }
    return $result
}

# A released stage reads the stage before it by name. Where the grade puts a
# stage of its own between two released ones, grade_inputs in the settings
# maps the released script's input to that stage's database.
proc grade_stage_inputs {} {
    set script [file rootname [file tail $::env(GRADE_STAGE)]]
    if {![info exists ::grade_inputs] || ![dict exists $::grade_inputs $script]} {
        return
    }
    rename ::read_stage ::released_read_stage
    proc ::read_stage {name {corners slow}} {
        set script [file rootname [file tail $::env(GRADE_STAGE)]]
        set map [dict get $::grade_inputs $script]
        if {[dict exists $map $name]} {
            puts "grade: $script reads [dict get $map $name] in place of $name"
            set name [dict get $map $name]
        }
        released_read_stage $name $corners
    }
}

# tree_stage_scripts, where a settings file sets it, lists scripts that the
# tree stage runs in turn once its SRAM taps are in and before its repair,
# when the stage reads the constraints again for the built tree. The
# grade's settings leave it unset.
proc grade_tree_script {} {
    if {[file tail $::env(GRADE_STAGE)] ne "cts.tcl" || ![info exists ::tree_stage_scripts]} {
        return
    }
    rename ::read_timing_constraints ::released_read_timing_constraints
    proc ::read_timing_constraints {} {
        if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::tree_stage_scripts_run]} {
            set ::tree_stage_scripts_run 1
            foreach script $::tree_stage_scripts {
                puts "grade: tree stage runs $script"
                uplevel #0 [list released_source $script]
            }
        }
        released_read_timing_constraints
    }
}

# Setup repair at the grade's period split the buffer off out_ready and put
# a gate on the port beside it. Once the port buffers are in, an input port
# net that feeds one buffer alone is kept from repair. scan_en feeds its own
# buffer tree and stays free.
rename buffer_ports released_buffer_ports
proc buffer_ports {args} {
    set result [uplevel 1 [list released_buffer_ports {*}$args]]
    if {"-inputs" in $args} {
        set kept 0
        foreach port [all_inputs -no_clocks] {
            set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads [$net getITerms]
            if {[llength $loads] != 1} {
                continue
            }
            if {[string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                $net setDoNotTouch 1
                incr kept
            }
        }
        puts "grade: $kept input port nets with one buffer kept from repair"
    }
    return $result
}

# Sign-off took the hold of reg_addr into the register port 10 ps below the
# layout's extracted figure at FF (-4.5 ps against +5.5 ps), as it takes the
# port delays from another reference register of the reg_clk tree, and
# found hold cells of global route on long nets over the slew limit at SS.
# The final ECO stage therefore times hold inside reg_clk (183 registers)
# with 10 ps more uncertainty, and runs design repair after its hold repair.
if {[info exists ::env(GRADE_STAGE)] && [file tail $::env(GRADE_STAGE)] eq "eco.tcl"} {
    rename read_sdc released_read_sdc
    proc read_sdc {args} {
        set result [uplevel 1 [list released_read_sdc {*}$args]]
        set_clock_uncertainty -hold 18 -from [get_clocks reg_clk] -to [get_clocks reg_clk]
        return $result
    }
    rename repair_timing released_repair_timing
    proc repair_timing {args} {
        set result [uplevel 1 [list released_repair_timing {*}$args]]
        if {"-hold" in $args} {
            repair_design
        }
        return $result
    }

    # reg_clk_reference_script, where a settings file sets it, names a
    # script that the stage runs once its wires are first extracted, to set
    # the hold uncertainty inside reg_clk from the tree. The grade's
    # settings leave it unset.
    rename extract_parasitics released_extract_parasitics
    proc extract_parasitics {args} {
        set result [uplevel 1 [list released_extract_parasitics {*}$args]]
        if {[info exists ::reg_clk_reference_script] && ![info exists ::reg_clk_reference_run]} {
            set ::reg_clk_reference_run 1
            puts "grade: final stage runs $::reg_clk_reference_script"
            uplevel #0 [list released_source $::reg_clk_reference_script]
        }
        return $result
    }
}

if {![info exists ::env(GRADE_STAGE)] || ![file exists $::env(GRADE_STAGE)]} {
    error "stage.tcl: GRADE_STAGE names no stage script"
}
released_source $::env(GRADE_STAGE)
