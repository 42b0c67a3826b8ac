# =============================================================================
# check_sdc.tcl: hand-off constraints read back into the routed block
# =============================================================================

source [file join [file dirname [info script]] .. .. flow handoff setup.tcl]

set sdc_file $::env(CHECK_SDC)
set reference_file $::env(CHECK_SLACK)
set report_file [file join $::env(CHECK_WORK) [file rootname [file tail $sdc_file]]_setup.txt]

set failures 0
set checks 0

proc report {name ok detail} {
    incr ::checks
    if {$ok} {
        puts [format "PASS  %-20s %s" $name $detail]
    } else {
        incr ::failures
        puts [format "FAIL  %-20s %s" $name $detail]
    }
}

proc is_number {word} {
    expr {[string is double -strict $word]}
}

# =============================================================================
# Checks
# =============================================================================

proc run_checks {} {
    set commands [sdc_commands $::sdc_file]
    if {[llength $commands] == 0} {
        error "$::sdc_file holds no command"
    }

    # Self-contained: no file is sourced, no variable or expression is left,
    # and every port delay is a number
    set sourced {}
    set open_words {}
    set delay_faults {}
    foreach command $commands {
        if {[string match "#*" $command]} {
            continue
        }
        if {[regexp {^\s*source\s} $command]} {
            lappend sourced [string range $command 0 60]
        }
        # Braced names may hold a dollar sign, as register names do
        regsub -all {\{[^\{\}]*\}} $command {} unbraced
        if {[regexp {\$|\[\s*expr\s|\[\s*at_mean_arrival|\[\s*mean_clock_arrival} $unbraced]} {
            lappend open_words [string range $command 0 60]
        }
        if {[regexp {^set_(input|output)_delay\s+(\S+)} $command -> kind value] && ![is_number $value]} {
            lappend delay_faults [string range $command 0 60]
        }
    }
    report self_contained [expr {[llength $sourced] == 0}] \
        "[llength $sourced] commands source a file [lrange $sourced 0 1]"
    report plain_values [expr {[llength $open_words] == 0 && [llength $delay_faults] == 0}] \
        "[llength $open_words] commands hold variables or expressions, [llength $delay_faults] port delays\
         are not numbers [lrange [concat $open_words $delay_faults] 0 1]"

    read_routed_block {slow fast}
    extract_routed_block
    if {[catch {read_sdc $::sdc_file} message]} {
        report read_sdc 0 $message
        return
    }
    report read_sdc 1 "[llength $commands] commands read"

    # Every object that a command names exists in the routed block
    set queries 0
    set empty {}
    foreach command $commands {
        foreach {query kind names} [regexp -all -inline {\[(get_ports|get_pins|get_clocks|get_lib_cells) \{([^\}]*)\}\]} $command] {
            incr queries
            if {[llength [$kind -quiet $names]] == 0} {
                lappend empty "$kind {$names}"
            }
        }
    }
    report objects_match [expr {$queries > 0 && [llength $empty] == 0}] \
        "$queries queries, [llength $empty] match nothing [lrange [lsort -unique $empty] 0 2]"

    # Every port is constrained: a clock, a port delay, a case value or the
    # start of a delay bound
    set named [dict create]
    foreach command $commands {
        set verb [lindex [split [string trim $command] " "] 0]
        if {$verb ni {create_clock set_input_delay set_output_delay set_case_analysis set_max_delay}} {
            continue
        }
        foreach {query names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $command] {
            foreach port [get_ports -quiet $names] {
                dict lappend named [get_name $port] $verb
            }
        }
    }
    set loose {}
    foreach port [get_ports *] {
        set name [get_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        set verbs [expr {[dict exists $named $name] ? [dict get $named $name] : {}}]
        if {$direction eq "output" && "set_output_delay" ni $verbs} {
            lappend loose "$name has no output delay"
        }
        if {$direction eq "input" && [llength [lsearch -all -inline -not -exact $verbs set_output_delay]] == 0} {
            lappend loose "$name has no input delay"
        }
    }
    report ports [expr {[llength $loose] == 0}] \
        "[llength [get_ports *]] ports, [llength $loose] unconstrained [lrange $loose 0 2]"

    # The timer's own view of the gaps. Two kinds of entry are expected: an
    # asynchronous input that a delay bound covers in place of an input
    # delay, and an input that nothing reads, which the timer lists as an
    # endpoint of its own.
    check_setup -verbose > $::report_file
    set block [ord::get_db_block]
    set kind ""
    set gaps {}
    set expected 0
    set handle [open $::report_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
            continue
        }
        if {[regexp {^Warning} $line]} {
            lappend gaps [string trim $line]
            set kind ""
            continue
        }
        if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
            set kind ""
            continue
        }
        set bterm [$block findBTerm $name]
        set bounded [expr {[dict exists $named $name] && "set_max_delay" in [dict get $named $name]}]
        set unread [expr {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
                          ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)}]
        if {([string match "input ports missing*" $kind] && $bounded) ||
            ([string match "unconstrained endpoints*" $kind] && $unread)} {
            incr expected
        } else {
            lappend gaps "$name: $kind"
        }
    }
    close $handle
    report check_setup [expr {[llength $gaps] == 0}] \
        "[llength $gaps] gaps [lrange $gaps 0 2]; $expected bounded asynchronous or unread inputs"

    # The same worst slacks as the committed constraints gave
    set reference [dict create]
    set handle [open $::reference_file]
    while {[gets $handle line] >= 0} {
        lassign $line corner setup hold
        dict set reference $corner [list $setup $hold]
    }
    close $handle
    foreach corner {slow fast} {
        lassign [dict get $reference $corner] setup hold
        set now_setup [scene_slack $corner max]
        set now_hold [scene_slack $corner min]
        report slack_$corner [expr {$now_setup == $setup && $now_hold == $hold}] \
            "setup $now_setup ps, hold $now_hold ps; committed constraints $setup and $hold ps"
    }
}

if {[catch {run_checks} message]} {
    puts "FAIL  check could not run: $message"
    puts stderr $::errorInfo
    exit 1
}
if {$checks == 0} {
    puts "FAIL  no check ran"
    exit 1
}
puts "$checks checks, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
