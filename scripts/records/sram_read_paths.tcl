# =============================================================================
# sram_read_paths.tcl: worst SRAM read paths at SS, for run records
# =============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_clocked_stage 11_eco
extract_parasitics -ext_model_file $rcx_rules -for_timing

set macro_cells [get_cells -filter "ref_name == $macro_master"]
set read_pins [get_pins -of_objects $macro_cells -filter "direction == output"]
if {[llength $read_pins] == 0} {
    error "sram_read_paths: no SRAM output pins"
}

# From the SRAM to its read register, then from the read registers through
# the read crossbar into the lanes
puts "# SRAM to read register"
report_checks -through $read_pins -path_delay max -corner slow -format end -group_path_count 3
set read_registers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $read_pins] -filter "direction == input"]]
puts "# read register to lane"
report_checks -from $read_registers -to [get_cells g_lane*] -path_delay max -corner slow -format end -group_path_count 3
