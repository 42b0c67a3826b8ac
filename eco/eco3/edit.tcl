# =============================================================================
# edit.tcl: spare pins rewired on the routed 1.2 database
# =============================================================================

source [file join [file dirname [info script]] .. eco2 spare_common.tcl]
source [file join [file dirname [info script]] fix.tcl]

read_start_db
set block [ord::get_db_block]
start_touched_nets 22_edit

# =============================================================================
# Pin edits
# =============================================================================

# Spares and tie nets carry dont_touch from 1.2, which is lifted for each edit
# and kept off the spares that the fix uses
set used {}
set created 0
foreach edit $fix_edits {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "edit: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "edit: no pin $inst_name/$pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    note_touched_nets [list $old $net]
    if {[string match $spare_prefix* $inst_name]} {
        dict set used $inst_name 1
    }
}

# =============================================================================
# Checks
# =============================================================================

# A used spare keeps no input on a tie net, and every spare left over keeps
# all of its inputs tied
set faults 0
foreach inst [spare_instances] {
    set master [[$inst getMaster] getName]
    if {![info exists spare_inputs($master)]} {
        continue
    }
    foreach pin $spare_inputs($master) {
        set net [[$inst findITerm $pin] getNet]
        set tied [expr {$net ne "NULL" && [string match ${spare_prefix}*_lo* [$net getName]]}]
        if {[dict exists $used [$inst getName]] == $tied} {
            puts "edit: [$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            incr faults
        }
    }
}
if {$faults > 0} {
    error "edit: $faults spare inputs are wired against the plan"
}

set handle [open $touched_file]
set touched [lsort -unique [split [string trim [read $handle]] \n]]
close $handle
puts "edit: [llength $fix_edits] pin edits on [dict size $used] spares, $created nets created, [llength $touched] nets touched"

write_stage 22_edit
write_verilog -remove_cells [physical_only_cells] [file join $results_dir 22_edit.v]
stage_figures 22_edit [list pin_edits [llength $fix_edits] spares_used [dict size $used] nets_touched [llength $touched]]
