# =============================================================================
# timing_model.tcl: Liberty view and parasitics at one corner
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output delays
set corner $::env(HANDOFF_CORNER)
set suffix $corner_suffix($corner)
set func_sdc $::env(HANDOFF_FUNC_SDC)
set sram_master $macro_master

read_routed_block $corner

# The model is written from the functional constraints without their
# driving cells, since the clock port's driver would count into every arc
set model_sdc [file join $work_dir ${design_top}_func_model_$suffix.sdc]
set kept {}
foreach command [sdc_commands $func_sdc] {
    if {![string match "set_driving_cell *" $command]} {
        lappend kept $command
    }
}
write_text $model_sdc "[join $kept "\n"]\n"
read_sdc $model_sdc

extract_routed_block
write_spef [file join $handoff_dir ${design_top}_$suffix.spef]
puts [format "slack at %s: setup %.1f ps, hold %.1f ps" $corner_title($corner) \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set scratch [file join $work_dir ${design_top}_$suffix.lib]
write_timing_model -library_name ${design_top}_$suffix -cell_name $design_top $scratch

# =============================================================================
# Arcs on the SRAM's view
# =============================================================================

# True where the report holds a path, as a text: the router's Tcl has no
# graph queries
proc has_path {args} {
    with_output_to_variable report {report_checks {*}$args -path_delay max -format end}
    return [expr {[string first "No paths" $report] < 0 && [regexp {\d} $report]}]
}

set sram_names {}
foreach inst [macro_instances] {
    lappend sram_names [$inst getName]
}
set sram_cells [get_cells $sram_names]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_clocks [get_pins -of_objects $sram_cells -filter "name == $macro_clock_pin"]

# The queries must find the SRAMs' own paths before an empty answer counts
if {![has_path -to $sram_inputs] || ![has_path -from $sram_clocks]} {
    error "timing_model: no path into or out of the SRAMs was found"
}

# An input port whose paths end at an SRAM, and an output port that an
# SRAM launches, time against the SRAM's typical view
set sram_ports {}
foreach port [get_ports -filter "direction == input"] {
    if {[has_path -from $port -to $sram_inputs]} {
        lappend sram_ports [get_name $port]
    }
}
foreach port [get_ports -filter "direction == output"] {
    if {[has_path -from $sram_clocks -to $port]} {
        lappend sram_ports [get_name $port]
    }
}

# A clock's minimum period comes from its worst path inside the block
set sram_periods {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable worst {report_checks -path_delay max -path_group $name -format full}
    if {[string first "($sram_master)" $worst] >= 0} {
        lappend sram_periods $name
    }
}
puts "arcs on the SRAM view: ports [llength $sram_ports], minimum periods of [join $sram_periods {, }]"

# =============================================================================
# Area and leakage
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]

with_output_to_variable power {report_power -format json}
if {![regexp {"Total": \{[^\}]*"leakage": ([-0-9.eE+]+)} $power -> leakage_watts] ||
    ![regexp {"Macro": \{[^\}]*"leakage": ([-0-9.eE+]+)} $power -> sram_watts]} {
    error "timing_model: no leakage in the power report"
}
puts [format "leakage %.3f mW, of which SRAMs %.3f mW" [expr {$leakage_watts * 1e3}] [expr {$sram_watts * 1e3}]]

# =============================================================================
# View
# =============================================================================

set text [drop_tool_stamp [read_text $scratch]]

if {![regexp {leakage_power_unit : 1pW;} $text]} {
    error "timing_model: the model's leakage unit is not 1pW"
}
regexp {nom_voltage : ([0-9.]+);} $text -> volts
regexp {nom_temperature : ([-0-9.]+);} $text -> degrees

# The footprint stands for the area, as for any macro; the model's own
# figure is the area of its cells
if {![regexp {\n    area : ([0-9.]+);\n} $text -> cell_area]} {
    error "timing_model: the model has no area"
}
set area_lines [format "    area : %.3f;\n    /* die of the abstract; cells take %.3f um2 */\n" $die_area $cell_area]
append area_lines [format "    cell_leakage_power : %.0f;\n" [expr {$leakage_watts * 1e12}]]
append area_lines [format "    /* %.0f%% of the leakage is the SRAMs' typical figure, an estimate */\n" \
                       [expr {100.0 * $sram_watts / $leakage_watts}]]
regsub {\n    area : [0-9.]+;\n} $text "\n$area_lines" text

proc insert_text {text at insert} {
    return "[string range $text 0 [expr {$at - 1}]]$insert[string range $text $at end]"
}

set note "/* rests on the typical-only view of $sram_master, an estimate */"
foreach name $sram_ports {
    set pattern "\n    pin(\"$name\") \{\n"
    set at [string first $pattern $text]
    if {$at < 0} {
        error "timing_model: the model has no pin $name"
    }
    set text [insert_text $text [expr {$at + [string length $pattern]}] "      $note\n"]
}
foreach name $sram_periods {
    set pattern "\n        timing_type : minimum_period;\n"
    set start [string first "\n    pin(\"$name\") \{\n" $text]
    set at [string first $pattern $text $start]
    if {$start < 0 || $at < 0} {
        error "timing_model: the model has no minimum period on $name"
    }
    set text [insert_text $text [expr {$at + [string length $pattern]}] "        $note\n"]
}

set sram_summary "no port arc and no minimum period passes through it"
if {[llength $sram_ports] + [llength $sram_periods] > 0} {
    set sram_summary "the arcs of [llength $sram_ports] port pins and the minimum period of\
                      [expr {[llength $sram_periods] ? [join $sram_periods {, }] : {no clock}}] rest on it and say so"
}
set header "/* [string repeat = 74]
   ${design_top}_$suffix.lib: timing model of the routed block
   [string repeat = 74]
   Mode       functional ([file tail $func_sdc] without set_driving_cell)
   Corner     $corner_title($corner), $volts V, $degrees C, with extracted parasitics
   Generator  flow/handoff/timing_model.tcl (make handoff), from the routed
              database $routed_stage.odb. Do not edit.

   Setup and hold arcs include the block's OCV derates. Clock-to-output
   arcs do not, so the instantiating design derates them as its own cells.
   The SRAM ($sram_master) has a typical view only:
   $sram_summary. */"
write_text [file join $handoff_dir ${design_top}_$suffix.lib] "$header\n$text"
