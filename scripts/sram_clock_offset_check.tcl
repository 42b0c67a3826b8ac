# =============================================================================
# sram_clock_offset_check.tcl: SRAM clock offsets per row against bounds
# =============================================================================

proc need_number {name} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "environment variable $name must be a number"
    }
    return $::env($name)
}

# Rows of one corner's table by SRAM name: row, offset and slew
proc read_table {path corner} {
    if {![file readable $path]} {
        error "missing table $path"
    }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle

    set entries [dict create]
    set ended ""
    set header_seen 0
    foreach line $lines {
        if {$line eq ""} {
            continue
        }
        if {[regexp {^# SRAM clock offset of (\S+), (\S+) corner, extracted wires} $line -> stage found_corner]} {
            if {$found_corner ne $corner} {
                error "$path holds the $found_corner corner, not $corner"
            }
            set ::stages($corner) $stage
            set header_seen 1
            continue
        }
        if {[string match "#*" $line]} {
            continue
        }
        if {$ended ne ""} {
            error "$path continues after its end line: $line"
        }
        if {[regexp {^end (\d+)$} $line -> ended]} {
            continue
        }
        set number {(-?[0-9]+\.[0-9]+)}
        if {![regexp "^sram (\\S+) +(north|south) +(\\d+) +$number +$number +$number +$number\$" $line \
                  -> name row registers pin bank offset slew]} {
            error "unparsed line in $path: $line"
        }
        if {[dict exists $entries $name]} {
            error "$name listed twice in $path"
        }
        dict set entries $name [dict create row $row offset $offset slew $slew]
    }
    if {!$header_seen} {
        error "$path has no title line"
    }
    if {$ended eq "" || $ended != [dict size $entries] || $ended == 0} {
        error "$path lists [dict size $entries] SRAMs and ends with '$ended'"
    }
    return $entries
}

proc run_check {} {
    set lower_ff [need_number SRAM_OFFSET_FF_MIN]
    set upper_ff [need_number SRAM_OFFSET_FF_MAX]
    set upper_ss [need_number SRAM_OFFSET_SS_MAX]
    if {$::argc != 2} {
        error "usage: sram_clock_offset_check.tcl FAST_TABLE SLOW_TABLE"
    }
    set fast [read_table [lindex $::argv 0] fast]
    set slow [read_table [lindex $::argv 1] slow]
    if {$::stages(fast) ne $::stages(slow)} {
        error "the tables are of $::stages(fast) and $::stages(slow)"
    }
    if {[lsort [dict keys $fast]] ne [lsort [dict keys $slow]]} {
        error "the fast and slow tables list different SRAMs"
    }

    # Each SRAM at both corners
    puts "SRAM clock offset of $::stages(fast) on extracted wires (ps)"
    puts [format "%-48s %-5s %9s %9s %8s %8s" sram row offset_ff offset_ss slew_ff slew_ss]
    set rows [dict create]
    foreach name [dict keys $fast] {
        set row [dict get $fast $name row]
        if {[dict get $slow $name row] ne $row} {
            error "$name lies in different rows in the two tables"
        }
        set figures [list [dict get $fast $name offset] [dict get $slow $name offset] \
                         [dict get $fast $name slew] [dict get $slow $name slew]]
        puts [format "%-48s %-5s %9.1f %9.1f %8.1f %8.1f" $name $row {*}$figures]
        dict lappend rows $row [list $name {*}$figures]
    }

    # Range of each figure by row
    puts ""
    puts [format "%-12s %17s %17s %17s %17s" "" offset_ff offset_ss slew_ff slew_ss]
    puts [format "%-6s %5s%s" row srams [string repeat [format " %8s %8s" min max] 4]]
    foreach row [lsort [dict keys $rows]] {
        set members [dict get $rows $row]
        set line [format "%-6s %5d" $row [llength $members]]
        foreach column {1 2 3 4} {
            set values [lmap member $members {lindex $member $column}]
            append line [format " %8.1f %8.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        puts $line
    }

    # Bounds
    puts ""
    set all [concat {*}[dict values $rows]]
    set failures 0
    foreach {label column sense bound} [list "offset at FF" 1 min $lower_ff "offset at FF" 1 max $upper_ff \
                                             "offset at SS" 2 max $upper_ss] {
        set sorted [lsort -real -index $column $all]
        set worst [expr {$sense eq "min" ? [lindex $sorted 0] : [lindex $sorted end]}]
        set value [lindex $worst $column]
        if {$sense eq "min"} {
            set ok [expr {$value >= $bound}]
            set words [list "at least" smallest]
        } else {
            set ok [expr {$value <= $bound}]
            set words [list "at most" largest]
        }
        if {!$ok} {
            incr failures
        }
        puts [format "%-4s  %s %s %.1f ps: %s %.1f ps (%s)" [expr {$ok ? "PASS" : "FAIL"}] $label \
                  [lindex $words 0] $bound [lindex $words 1] $value [lindex $worst 0]]
    }
    return $failures
}

if {[catch {run_check} failures]} {
    puts "FAIL  SRAM clock offset could not be judged: $failures"
    exit 1
}
exit [expr {$failures > 0 ? 1 : 0}]
