# =============================================================================
# taps.tcl: well taps and row end caps
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 2_power_grid

# Rows were cut at the floorplan, so pieces under the least width are gone
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

global_connect

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
}
puts "taps and end caps: $taps in [llength [$block getRows]] rows"

finish_stage 3_taps
