# =============================================================================
# sram_taps.tcl: drivers of the SRAM clock taps sized up
# =============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_clocked_stage 8_cts
set block [ord::get_db_block]

# Each SRAM's clock buffer hangs a long branch on a net of its set's tree.
# Where a small tree buffer drives that net, the branch slows every register
# below it: a BUFx4 with two north-row taps took 92 ps at SS, and put bank
# registers 40 ps behind the mean arrival. Those drivers take the largest
# tree buffer.
set largest [[ord::get_db] findMaster $clock_root_buffer]
set resized 0
foreach inst [$block getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master] && $master ne [$largest getName]} {
            puts [format "  %-36s %-20s -> %s for %s" [$driver getName] $master [$largest getName] [$inst getName]]
            set kept [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster $largest
            $driver setDoNotTouch $kept
            incr resized
        }
    }
}
puts "SRAM taps: $resized tree buffers sized up"

detailed_placement
check_placement
estimate_parasitics -placement
finish_stage 8_taps
