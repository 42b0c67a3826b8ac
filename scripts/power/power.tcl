# =============================================================================
# power.tcl: standard-cell power of one bench run
# =============================================================================

set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report_file  $::env(POWER_REPORT)
set spef_file    $::env(POWER_SPEF)

sta::set_thread_count $::env(POWER_THREADS)

# -----------------------------------------------------------------------------
# Libraries, typical corner
# -----------------------------------------------------------------------------

foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_verilog $::env(POWER_NETLIST)
link_design fft_engine
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Without extracted wires the power falls back on pin loads alone, so the
# report says which it used
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
    with_output_to_variable parasitic_notes {report_parasitic_annotation}
} else {
    set parasitics "none, wire load estimated"
    set parasitic_notes ""
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable activity_notes {report_activity_annotation}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

with_output_to_variable power_table {report_power -digits 6}

set report [open $report_file.part w]
puts $report [format "%-12s %s" run $::env(POWER_RUN)]
puts $report [format "%-12s %s" netlist $::env(POWER_NETLIST)]
puts $report [format "%-12s %s" corner "typical (TT)"]
puts $report [format "%-12s %s" parasitics $parasitics]
puts $report [format "%-12s %s" activity $::env(POWER_SAIF)]
puts $report [format "%-12s %s" window_ns $::env(POWER_WINDOW)]
puts $report ""
puts $report [string trim $parasitic_notes]
puts $report [string trim $activity_notes]
puts $report ""
puts $report $power_table
close $report
file rename -force $report_file.part $report_file
puts $power_table
