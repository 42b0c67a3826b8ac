# =============================================================================
# synth.tcl: gatesyn synthesis at the slow corner
# =============================================================================

# Settings come from tools.mk through the environment.
proc setting {name args} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {![llength $args]} { error "synth.tcl: $name is not set" }
  return [lindex $args 0]
}

set_thread_count [setting SYNTH_THREADS 1]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set platform [setting PLATFORM_DIR]
set vts      [setting SYNTH_VT]
set macros   [setting SYNTH_MACROS]

# The first library sets the units (ps, fF), so the SRAM views, in ns and pF, come last.
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} { error "synth.tcl: expected one $group $vt SS library, found [llength $found]" }
    lappend libs {*}$found
  }
}
foreach macro $macros { lappend libs $lib_dir/$macro.lib }
read_liberty {*}$libs

set_dont_use [setting SYNTH_DONT_USE]

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macros { lappend lefs $platform/lef/$macro.lef }
read_lef {*}$lefs
flow_source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Netlist rules
# -----------------------------------------------------------------------------

set flavour [string map {VT ""} [lindex $vts 0]]
set_tie_cells -per_port -high [list TIEHIx1_ASAP7_75t_$flavour H] -low [list TIELOx1_ASAP7_75t_$flavour L]
set_port_buffer BUFx2_ASAP7_75t_$flavour

# Registers keep their names and polarity, so the RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module stays as a group of cells, for counts by unit and placement by
# query. Modules named here keep their borders as well, which costs inverters
# at the borders but keeps logic without registers from being shared out.
set_keep_hierarchy -all -across
foreach module [setting SYNTH_KEEP_MODULES {}] {
  set_keep_hierarchy $module
}
set_flatten_separator .

set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 4]

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

set rtl_options {}
foreach dir [setting SYNTH_RTL_INCLUDES {}] {
  lappend rtl_options -include $dir
}
foreach {name value} [setting SYNTH_PARAMETERS {}] {
  lappend rtl_options -parameter $name=$value
}
read_rtl -top [setting SYNTH_TOP] -ignore_assertions {*}$rtl_options {*}[setting SYNTH_RTL_FILES]

read_sdc -read_dir [setting SDC_HELPER_DIR] [setting SYNTH_SDC_IN]

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are ideal here and the depth of the tree comes off no port.
set_clock_latency 0 [all_clocks]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set figures [setting SYNTH_FIGURES {}]
if {$figures ne ""} { set_layout_estimate -figures $figures }

set stages [setting SYNTH_STAGES]
file mkdir $stages
synthesize -stages $stages -effort [setting SYNTH_EFFORT medium]
write_hints $stages

set netlist [setting SYNTH_NETLIST]
file mkdir [file dirname $netlist]
write_netlist -flat -paths $netlist

set reference [setting SYNTH_REFERENCE]
write_reference -findings $reference.found $reference

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set reports [setting SYNTH_REPORTS]
file mkdir $reports

write_register_record -flat $reports/registers.tsv
report_results                  > $reports/results.txt
report_cell_usage               > $reports/cell_usage.txt
report_estimate -path_count 4   > $reports/estimate.txt
report_checks -path_count 20    > $reports/setup.txt
report_checks -format end -slack_max 0 -path_count 100000 > $reports/setup_ends.txt
report_check_types -violators   > $reports/electrical.txt
report_self_check               > $reports/self_check.txt
report_results
