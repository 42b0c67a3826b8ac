# =============================================================================
# gate_sizes.tcl: clock gates sized for the registers they drive
# =============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage 7_placed
set block [ord::get_db_block]

# Synthesis gives every inferred clock gate the smallest cell, which cannot
# drive its registers at the tree's slew, so the tree builder put a BUFx12
# behind nearly each one: over a thousand buffers and a level of the tree
# below every gate. A gate that drives few enough registers takes the larger
# cell instead and drives them itself.
set driven_master [[ord::get_db] findMaster $gate_driving_cell]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_inferred_cell} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set loads [expr {[llength [$output getITerms]] - 1}]
    if {$loads > $gate_driving_loads} {
        continue
    }
    $inst swapMaster $driven_master
    incr resized
}
puts "clock gates: $resized of the inferred gates take $gate_driving_cell"

detailed_placement
check_placement
finish_stage 7_gates
