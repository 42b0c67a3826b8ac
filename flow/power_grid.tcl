# =============================================================================
# power_grid.tcl: supply rails, straps and block supply pins
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Drop budget
# =============================================================================

# Static drop of each grid level, with the load spread evenly and each strap
# fed by the level above at its pitch, drop = j * P * (rho / w) * L^2 / 8.
# The M8 straps are the block's pins and are fed along their length by the
# chip grid, so they add no drop of their own here.
set macros [macro_instances]
set macro_master_lef [[ord::get_db] findMaster $macro_master]
set macro_area [expr {[llength $macros] * [$macro_master_lef getWidth] \
                          * double([$macro_master_lef getHeight]) / ($dbu * $dbu)}]
set core_area [core_area_free]
set sram_current [expr {[llength $macros] * $sram_power_mw * 1e-3 / $supply_volts}]
set cell_area [expr {[placed_area] - $macro_area}]
set cell_power_mw [expr {$cell_power_per_um2 * $cell_area * (1.0 + $growth_routed)}]
set cell_current [expr {$cell_power_mw * 1e-3 / $supply_volts}]
set cell_density [expr {$cell_current / ($core_area - $macro_area)}]
set macro_density [expr {$sram_current / $macro_area}]
set mean_density [expr {($cell_current + $sram_current) / $core_area}]

proc level_drop {density feed_pitch strap_pitch layer width} {
    set ohm_per_um [expr {$::sheet_ohm($layer) / $width}]
    return [expr {$density * $feed_pitch * $ohm_per_um * $strap_pitch * $strap_pitch / 8.0}]
}

lassign $grid_rail_m1 rail_layer rail_width
lassign $grid_rail_m2 rail2_layer rail2_width
lassign $grid_m5      m5_layer m5_width m5_pitch m5_offset
lassign $grid_m6      m6_layer m6_width m6_pitch m6_offset
lassign $grid_m7      m7_layer m7_width m7_pitch m7_offset
lassign $grid_m8      m8_layer m8_width m8_pitch m8_offset

set rail_ohm [expr {1.0 / ($rail_width / $sheet_ohm($rail_layer) + $rail2_width / $sheet_ohm($rail2_layer))}]
set drop(rails) [expr {$cell_density * $row_height * $rail_ohm * $m5_pitch * $m5_pitch / 8.0}]

# A strap of each net may be all that crosses an SRAM, and it then carries
# the whole macro's current
set macro_width [expr {[$macro_master_lef getWidth] / double($dbu)}]
set drop(M5) [level_drop $macro_density [expr {max($m5_pitch, $macro_width)}] $m6_pitch $m5_layer $m5_width]
set drop(M6) [level_drop $mean_density $m6_pitch $m7_pitch $m6_layer $m6_width]
set drop(M7) [level_drop $mean_density $m7_pitch $m8_pitch $m7_layer $m7_width]
set budget [expr {$ir_drop_fraction * $supply_volts}]
set total 0.0

puts "static drop estimate per rail (power is an estimate, not a measured figure)"
puts [format "  %-28s %8.1f mA (%.0f mW cells, %d SRAMs at %.1f mW)" "current at [format %.2f $supply_volts] V" \
          [expr {1e3 * ($cell_current + $sram_current)}] $cell_power_mw [llength $macros] $sram_power_mw]
puts [format "  %-28s %8.2f uA/um2 cells, %.2f uA/um2 over SRAMs" "current density" \
          [expr {1e6 * $cell_density}] [expr {1e6 * $macro_density}]]
foreach level {rails M5 M6 M7} {
    set total [expr {$total + $drop($level)}]
    puts [format "  %-28s %8.2f mV" $level [expr {1e3 * $drop($level)}]]
}
puts [format "  %-28s %8.2f mV of %.2f mV (%.2f%% of supply)" "total" [expr {1e3 * $total}] \
          [expr {1e3 * $budget}] [expr {100.0 * $total / $supply_volts}]]
if {$total > $budget} {
    error "power_grid: estimated drop [format %.2f [expr {1e3 * $total}]] mV is over the budget"
}

# =============================================================================
# Grid
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $m8_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $rail2_layer -width $rail2_width -followpins
add_pdn_stripe -grid core -layer $m5_layer -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer $m6_layer -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer $m7_layer -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer $m8_layer -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid core -layers [list $rail_layer $rail2_layer]
add_pdn_connect -grid core -layers [list $rail2_layer $m5_layer]
add_pdn_connect -grid core -layers [list $m5_layer $m6_layer]
add_pdn_connect -grid core -layers [list $m6_layer $m7_layer] -cut_pitch $grid_cut_pitch_v6
add_pdn_connect -grid core -layers [list $m7_layer $m8_layer] -cut_pitch $grid_cut_pitch_v7

# SRAM supply pins run along M4 and are picked up by the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $m5_layer]

pdngen

finish_stage 2_power_grid
