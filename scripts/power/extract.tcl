# =============================================================================
# extract.tcl: parasitics of the routed design for power
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(POWER_DEF)
set spef_file    $::env(POWER_SPEF)

set_thread_count $::env(POWER_THREADS)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $def_file

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The platform's extraction rules, as in the flow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file.part
file rename -force $spef_file.part $spef_file
puts "wrote $spef_file from $def_file"
