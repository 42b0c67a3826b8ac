# =============================================================================
# corner.tcl: power of the bench runs at one corner
# =============================================================================

set analysis_corner $::env(POWER_CORNER)
set runs         $::env(POWER_RUNS)
set activity_dir $::env(POWER_ACTIVITY_DIR)
set report_dir   $::env(POWER_REPORT_DIR)
set spef_file    $::env(POWER_SPEF)
set netlist      $::env(POWER_NETLIST)
set min_activity 99.0
set hold_prefix  hold

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set start_ms [clock milliseconds]
proc step {name} {
    puts [format "step %-28s %7.1f s" $name [expr {([clock milliseconds] - $::start_ms) / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Every file is looked for before the libraries load, so that a missing one
# fails in seconds rather than after the design is read
array set corner_labels {typical TT slow SS fast FF}
if {![info exists corner_labels($analysis_corner)]} {
    fail "unknown corner '$analysis_corner', expected typical, slow or fast"
}
set label $corner_labels($analysis_corner)
if {[llength $runs] == 0} {
    fail "$label: no runs named"
}
foreach path [list $netlist $spef_file $::env(POWER_SDC) $::env(POWER_LAYOUT)] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$label: missing or empty input $path"
    }
}
foreach run $runs {
    set saif($run)   [file join $activity_dir gate_${run}_pins.saif]
    set window($run) [file join $activity_dir gate_${run}.window]
    if {![file isfile $saif($run)] || [file size $saif($run)] == 0} {
        fail "$run at $label: no activity file $saif($run)"
    }
    if {![file isfile $window($run)]} {
        fail "$run at $label: no window file $window($run)"
    }
    set handle [open $window($run)]
    set span($run) [string trim [read $handle]]
    close $handle
    if {![regexp {^\d+ \d+$} $span($run)]} {
        fail "$run at $label: unreadable window '$span($run)' in $window($run)"
    }
}
file mkdir $report_dir

sta::set_thread_count $::env(POWER_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The layout's own library lists, so that power sees the cells that timing
# saw. The settings use corner and tag as loop variables, so no name here
# may be one of theirs.
set ::env(PNR_DIR) [file dirname $::env(POWER_LAYOUT)]
source $::env(POWER_SETTINGS)
set libraries [set ${analysis_corner}_libs]
foreach lib $libraries {
    if {![string match "*_${label}_*" [file tail $lib]]} {
        fail "$label: library $lib of the layout settings is not of corner $label"
    }
}
foreach lib [concat $libraries $macro_libs] {
    read_liberty $lib
}
step libraries

# Operating point of the corner, from the first cell library
set handle [open [lindex $libraries 0] rb]
if {[string match *.gz [lindex $libraries 0]]} {
    zlib push gunzip $handle
}
set head [read $handle 20000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> volts] ||
    ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> celsius]} {
    fail "$label: no nominal voltage or temperature in [lindex $libraries 0]"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_verilog $netlist
link_design fft_engine
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set period_ps [sta::time_sta_ui [sta::clock_min_period [sta::cmd_mode]]]
step design

if {[catch {read_spef $spef_file} message]} {
    fail "$label: parasitics $spef_file could not be read: $message"
}
with_output_to_variable parasitic_notes {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $parasitic_notes -> unannotated_drivers]} {
    fail "$label: no parasitic annotation count"
}
set nets [llength [get_nets *]]

# A driver without parasitics must drive nothing, as the unused SRAM read
# bits, adder outputs and register write-data bits do
set checked 0
foreach name [split [string trim $parasitic_notes] "\n"] {
    set name [string trim $name]
    if {[string match "Found *" $name]} {
        continue
    }
    if {[string first / $name] < 0} {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    } else {
        set driver [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $driver]
    }
    if {[llength $driver] != 1} {
        fail "$label: driver $name without parasitics not found"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        fail "$label: net of $name has loads but no parasitics"
    }
    incr checked
}
if {$checked != $unannotated_drivers} {
    fail "$label: $checked of $unannotated_drivers drivers without parasitics checked"
}

set hold_cells [get_cells ${hold_prefix}*]
if {[llength $hold_cells] == 0} {
    fail "$label: no cells named ${hold_prefix}* in $netlist"
}
step parasitics

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The count of annotated pins is left out where it is zero
proc annotation_counts {} {
    with_output_to_variable notes {report_activity_annotation}
    if {![regexp -line {^unannotated\s+(\d+)$} $notes -> unannotated]} {
        fail "no activity annotation counts in: [string trim $notes]"
    }
    if {![regexp -line {^saif\s+(\d+)$} $notes -> annotated]} {
        set annotated 0
    }
    return [list $annotated $unannotated]
}

proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

foreach run $runs {

    # Activity, with the reader's messages kept, since with_output_to_variable
    # sees no local variables and swallows errors
    sta::redirect_string_begin
    set status [catch {read_saif -scope $::env(POWER_SCOPE) $saif($run)} message]
    set notes [sta::redirect_string_end]
    puts [string trim $notes]
    if {$status} {
        fail "$run at $label: activity file $saif($run) could not be read: $message"
    }
    if {![regexp {Annotated (\d+) pin activities} $notes -> read_pins]} {
        fail "$run at $label: no count of the pins read from $saif($run)"
    }
    step "$run activity"
    lassign [annotation_counts] annotated unannotated

    # A pin that an earlier file named and this one does not keeps the old
    # activity. Clearing every pin costs minutes a run, so the session fails
    # instead where more pins are annotated than this file named.
    if {$annotated != $read_pins} {
        fail "$run at $label: [expr {$annotated - $read_pins}] pins keep the activity of an earlier run"
    }
    set activity_pct [expr {$annotated + $unannotated ? 100.0 * $annotated / ($annotated + $unannotated) : 0.0}]
    if {$activity_pct < $min_activity} {
        fail [format "%s at %s: activity on %.2f%% of pins, under %.1f%%" $run $label $activity_pct $min_activity]
    }

    # Groups: total, sequential, combinational, clock, macro, pad, each as
    # internal, switching, leakage and total
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        fail "$run at $label: power groups not computed"
    }
    foreach {name offset} {total 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
        lassign [lrange $groups $offset [expr {$offset + 3}]] internal switching leakage sum
        set power($name,dynamic) [expr {$internal + $switching}]
        set power($name,leakage) $leakage
        set power($name,total)   $sum
    }
    set cells_w [expr {$power(sequential,total) + $power(combinational,total) + $power(clock,total)}]
    set leakage_w [expr {$power(sequential,leakage) + $power(combinational,leakage) + $power(clock,leakage)}]
    foreach value [list $power(total,total) $cells_w $power(macro,total)] {
        if {![string is double -strict $value] || $value <= 0.0} {
            fail "$run at $label: power not a positive number ($value)"
        }
    }
    step "$run groups"

    # Hold buffers
    set hold_w 0.0
    foreach cell $hold_cells {
        set hold_w [expr {$hold_w + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }

    step "$run hold buffers"
    with_output_to_variable table {report_power -digits 6}

    # Report
    set report_file [file join $report_dir ${run}_[string tolower $label].power]
    set report [open $report_file.part w]
    puts $report "# power of run $run at $label, written by scripts/power/corner.tcl"
    puts $report ""
    puts $report "== Inputs"
    puts $report [format "%-26s %s" run $run]
    puts $report [format "%-26s %s (%s V, %s C)" corner $label $volts $celsius]
    puts $report [format "%-26s %s" netlist $netlist]
    puts $report [format "%-26s %s" layout $::env(POWER_LAYOUT)]
    puts $report [format "%-26s %s" parasitics $spef_file]
    puts $report [format "%-26s %s" activity $saif($run)]
    puts $report [format "%-26s %s" window_ns $span($run)]
    puts $report [format "%-26s %.1f" clock_period_ps $period_ps]
    puts $report [format "%-26s %s" sram_view "fakeram_256x64, typical only, read at every corner"]
    puts $report ""
    puts $report "== Annotation"
    puts $report [format "%-26s %d" activity_pins $annotated]
    puts $report [format "%-26s %d" activity_pins_missing $unannotated]
    puts $report [format "%-26s %.2f" activity_pct $activity_pct]
    puts $report [format "%-26s %d" nets $nets]
    puts $report [format "%-26s %d   %s" drivers_without_parasitics $unannotated_drivers "none with a load"]
    puts $report ""
    puts $report "== Power (mW)"
    puts $report [format "%-26s %10s   %s" total_mw [milliwatts $power(total,total)] "estimate, SRAM included"]
    puts $report [format "%-26s %10s" cells_mw [milliwatts $cells_w]]
    puts $report [format "%-26s %10s   %s" cells_clock_tree_mw [milliwatts $power(clock,dynamic)] "internal and switching"]
    puts $report [format "%-26s %10s   %s" cells_sequential_mw [milliwatts $power(sequential,dynamic)] "internal and switching"]
    puts $report [format "%-26s %10s   %s" cells_combinational_mw [milliwatts $power(combinational,dynamic)] "internal and switching"]
    puts $report [format "%-26s %10s   %s" cells_leakage_mw [milliwatts $leakage_w] "every standard cell"]
    puts $report [format "%-26s %10s   %s" sram_mw [milliwatts $power(macro,total)] "estimate, typical-only view"]
    puts $report [format "%-26s %10s   %s" sram_leakage_mw [milliwatts $power(macro,leakage)] "estimate, typical-only view"]
    puts $report [format "%-26s %10s" pad_mw [milliwatts $power(pad,total)]]
    puts $report ""
    puts $report "== Hold buffers"
    puts $report [format "%-26s %d" hold_cells [llength $hold_cells]]
    puts $report [format "%-26s %10.5f" hold_mw [expr {1e3 * $hold_w}]]
    puts $report [format "%-26s %10.2f   %s" hold_share_pct [expr {100.0 * $hold_w / $cells_w}] "of standard-cell power"]
    puts $report ""
    puts $report "== Power table"
    puts $report [string trim $table]
    close $report
    file rename -force $report_file.part $report_file
    puts [format "power: %s at %s, total %s mW (estimate), cells %s mW, SRAM %s mW (estimate), hold %s mW" \
        $run $label [milliwatts $power(total,total)] [milliwatts $cells_w] [milliwatts $power(macro,total)] \
        [milliwatts $hold_w]]
}
