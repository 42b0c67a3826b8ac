#!/usr/bin/env tclsh
# =============================================================================
# scan_plan.tcl: shift run arguments from the scan chain file
# =============================================================================

# Usage: tclsh scan_plan.tcl CHAIN_FILE RUN_FILE SOURCE...
# RUN_FILE lists the sources and one length and inversion per chain.

if {[llength $argv] < 3} {
    puts stderr "usage: scan_plan.tcl CHAIN_FILE RUN_FILE SOURCE..."
    exit 2
}
set sources [lassign $argv chain_file run_file]

proc fail {message} {
    puts stderr "scan_plan: $message"
    exit 1
}

foreach source $sources {
    if {![file readable $source]} {
        fail "missing source $source"
    }
}

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

if {[catch {open $chain_file r} handle]} {
    fail "cannot read $chain_file"
}
set lines [split [read $handle] "\n"]
close $handle

set chains {}
set current -1
set ended 0
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {$ended} {
        fail "$chain_file:$number: text after end"
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        chain {
            if {[llength $words] != 5 || ![string is integer -strict [lindex $words 4]]} {
                fail "$chain_file:$number: expected chain INDEX SCAN_IN SCAN_OUT FLOPS"
            }
            lassign $words - index scan_in scan_out flops
            if {$index != [dict size $chains]} {
                fail "$chain_file:$number: chain $index out of order"
            }
            if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]"} {
                fail "$chain_file:$number: chain $index runs from $scan_in to $scan_out"
            }
            dict set chains $index [dict create declared $flops flops 0 lockups 0 clock ""]
            set current $index
        }
        flop -
        lockup {
            if {[llength $words] != 3} {
                fail "$chain_file:$number: expected [lindex $words 0] NAME CLOCK"
            }
            if {$current < 0} {
                fail "$chain_file:$number: cell before the first chain"
            }
            lassign $words kind name clock
            set chain [dict get $chains $current]
            set previous [dict get $chain clock]
            if {$kind eq "lockup"} {
                if {$clock ne $previous} {
                    fail "$chain_file:$number: lockup latch on $clock after a $previous flop"
                }
                dict incr chain lockups
                dict set chain clock "lockup:$clock"
            } else {
                # A change of clock must pass a lockup latch of the launching clock
                if {$previous ne "" && $previous ne $clock && ![string match lockup:* $previous]} {
                    fail "$chain_file:$number: chain $current passes from $previous to $clock without a lockup latch"
                }
                dict incr chain flops
                dict set chain clock $clock
            }
            dict set chains $current $chain
        }
        end {
            set ended 1
        }
        default {
            fail "$chain_file:$number: unknown line '$line'"
        }
    }
}

if {!$ended} {
    fail "$chain_file has no end line"
}
if {[dict size $chains] == 0} {
    fail "$chain_file has no chain"
}

# -----------------------------------------------------------------------------
# Run file
# -----------------------------------------------------------------------------

# Every SDFH flop passes its scan data through QN, and lockup latches do not
# invert, so a chain inverts once per flop.
set plan [list "+chains=[dict size $chains]"]
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    if {$flops != [dict get $chain declared]} {
        fail "chain $index declares [dict get $chain declared] flops and lists $flops"
    }
    lappend plan "+chain${index}_length=$flops" "+chain${index}_inverts=[expr {$flops % 2}]"
    puts [format "chain %2d  %4d flops  %d lockup latches  inversion %d" \
              $index $flops [dict get $chain lockups] [expr {$flops % 2}]]
}

file mkdir [file dirname $run_file]
set handle [open $run_file w]
foreach source $sources {
    puts $handle [file normalize $source]
}
puts $handle [join $plan "\n"]
close $handle
