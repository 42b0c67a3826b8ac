# =============================================================================
# scan_swap.tcl: functional flops replaced by scan flops
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 3_taps

set block [ord::get_db_block]
set db [ord::get_db]

# SDFH keeps the plain flop's inverting QN, so D, CLK and QN move across as
# they are.  SE and SI stay open until the chains are stitched.
set swapped 0
set nonscan {}
set unknown {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match $nonscan_flop_pattern $master_name]} {
        lappend nonscan [list [$inst getName] $master_name]
        continue
    }
    if {![string match $scan_flop_pattern $master_name]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
            lappend unknown [list [$inst getName] $master_name]
        }
        continue
    }
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        error "scan_swap: no scan flop for $master_name"
    }
    set scan_master [$db findMaster $scan_cell_prefix$drive$suffix]
    if {$scan_master eq "NULL"} {
        error "scan_swap: library has no $scan_cell_prefix$drive$suffix"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        lappend nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    incr swapped
}

if {[llength $unknown] > 0} {
    error "scan_swap: [llength $unknown] flops or latches of no known kind, such as [lrange $unknown 0 4]"
}

# Reset synchronizers keep their asynchronous flops, which have no scan twin
set report [open [file join $results_dir reports nonscan_flops.txt] w]
puts $report "# Flops left out of the scan chains"
puts $report "# instance master reason"
foreach entry [lsort -index 0 $nonscan] {
    lassign $entry name master_name
    puts $report "$name $master_name asynchronous reset of a reset synchronizer; no scan flop has one"
}
close $report
puts "scan flops: $swapped swapped, [llength $nonscan] asynchronous flops left out"

finish_stage 4_scan_swap
