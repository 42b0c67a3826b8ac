# =============================================================================
# lockup_report.tcl: shift-mode timing through the scan lockup latch
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# One corner a session, with the shift constraints and extracted wires
set corner $::env(LOCKUP_CORNER)
read_libraries $corner
read_db [file join $results_dir $::env(LOCKUP_STAGE).odb]
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing

set latches [get_cells -filter "ref_name =~ DLL*"]
if {[llength $latches] != 1} {
    error "lockup_report: [llength $latches] lockup latches, expected one"
}
set latch [get_full_name $latches]
puts "lockup latch $latch, shift mode, $corner corner"

# Into the latch from the last reg_clk flop, and out of it to the first clk
# flop of the chain
foreach {label option} {into -to out -from} {
    foreach delay {min max} {
        puts "# $label the latch, [expr {$delay eq "min" ? "hold" : "setup"}]"
        report_checks $option $latch -path_delay $delay -format full_clock -digits 1
    }
}
