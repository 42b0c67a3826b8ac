#!/usr/bin/env tclsh
# =============================================================================
# alias_registers.tcl: spare flops named as their RTL registers
# =============================================================================

# Usage: tclsh alias_registers.tcl NETLIST PLAN
# The equivalence checker pairs registers through the names of the synthesis
# stages, and finds no relation for a spare flop that stands for an RTL
# register. Each instance of the plan's fix_registers list takes the name of
# its register in the checker's copy of the netlist alone; every instance
# must be found exactly once.

lassign $argv netlist plan
if {$netlist eq "" || $plan eq ""} {
    puts stderr "usage: alias_registers.tcl NETLIST PLAN"
    exit 2
}

set reader [interp create -safe]
set handle [open $plan r]
if {[catch {$reader eval [read $handle]} message] || ![$reader eval {info exists fix_registers}]} {
    puts stderr "alias_registers: $plan cannot be read or sets no fix_registers"
    exit 1
}
close $handle
set pairs [$reader eval {set fix_registers}]
interp delete $reader

set handle [open $netlist r]
set text [read $handle]
close $handle

foreach pair $pairs {
    lassign $pair flop register
    set pattern "(\\s)[string map {. \\. $ \\$ [ \\[ ] \\]} $flop](\\s+\\()"
    set count [regsub -all $pattern $text "\\1\\\\$register \\2" text]
    if {$count != 1} {
        puts stderr "alias_registers: $flop is found $count times in $netlist"
        exit 1
    }
}

set handle [open $netlist w]
puts -nonewline $handle $text
close $handle
puts "alias_registers: [llength $pairs] spare flops named as their registers"
