# =============================================================================
# clear.tcl: fill and decap lifted from the spare windows
# =============================================================================

source [file join [file dirname [info script]] spare_common.tcl]

read_start_db
set block [ord::get_db_block]

# =============================================================================
# Fill in the windows
# =============================================================================

set lifted_file [open [file join $results_dir lifted_fill.txt] w]
set lifted 0
# Only fill that lies wholly inside a window is lifted, so that the spares,
# legalized around locked cells, find free sites inside their windows alone
foreach {cluster kind x y column row} $spare_clusters {
    lassign [cluster_window $x $y] lx ly ux uy
    foreach inst [$block getInsts] {
        if {![is_fill $inst] || ![box_inside [$inst getBBox] $lx $ly $ux $uy]} {
            continue
        }
        puts $lifted_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                               [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        incr lifted
    }
}
close $lifted_file

puts "clear: $lifted fill and decap cells lifted from [expr {[llength $spare_clusters] / 6}] windows"
finish_stage 18_clear 1 [list fill_lifted $lifted]
