#!/usr/bin/env tclsh
# =============================================================================
# strip_ports.tcl: ports taken off a flat netlist
# =============================================================================

# Usage: tclsh strip_ports.tcl INPUT OUTPUT PORT...
# Each port leaves the module's port list and its declaration becomes a wire,
# so that whatever drives it stays connected.

set ports [lassign $argv input output]
if {$input eq "" || $output eq "" || [llength $ports] == 0} {
    puts stderr "usage: strip_ports.tcl INPUT OUTPUT PORT..."
    exit 2
}

set handle [open $input r]
set text [read $handle]
close $handle

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
    puts stderr "strip_ports: no module header in $input"
    exit 1
}
lassign $list_range first last
set kept {}
foreach name [split [string range $text $first $last] ","] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend kept $name
    }
}
foreach port $ports {
    if {$port ni [lmap name [split [string range $text $first $last] ","] {string trim $name}]} {
        puts stderr "strip_ports: $port is not in the port list of $input"
        exit 1
    }
}
set text [string replace $text $first $last [join $kept ",\n    "]]

foreach port $ports {
    set pattern "\n(\\s*)(?:input|output|inout)(\\s+\\\[\[^\]\]*\\\])?\\s+[string map {[ \\[ ] \\] . \\.} $port]\\s*;"
    if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
        puts stderr "strip_ports: no port $port in $input"
        exit 1
    }
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
