# =============================================================================
# sram_feeds.tcl: SRAM clock feeds split off the tree nets they tap
# =============================================================================

# The tree stage sources this once its SRAM taps are in and its tree cells
# are kept from repair, so the feeds are kept too. A tapped net also
# clocks the gates and registers of its banks, and the SRAM branches on it,
# each up to the feed distance long, slowed it by 20 to 45 ps, so that the
# bank registers came that late behind the line_in and addr_gen registers
# that feed them. A copy of the net's driver, on the same input and in the
# same place, takes the branches over, and the net keeps its own loads.

set block [ord::get_db_block]
set feed_master [[ord::get_db] findMaster $clock_root_buffer]

set taps [dict create]
foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]]} {
        dict lappend taps [[$inst findITerm A] getNet] $inst
    }
}

set feeds 0
dict for {net buffers} $taps {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "  [$net getName]: driven by a clock gate, left as it is"
        continue
    }
    set feed [odb::dbInst_create $block $feed_master "sram_feed_$feeds"]
    set feed_net [odb::dbNet_create $block "sram_feed_net_$feeds"]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$driver findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    $feed setLocation {*}[$driver getLocation]
    $feed setPlacementStatus PLACED
    $feed setDoNotTouch 1
    foreach buffer $buffers {
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed_net
        $buffer setDoNotTouch $kept
    }
    puts [format "  %-36s %2d SRAM branches to %s" [$net getName] [llength $buffers] [$feed getName]]
    incr feeds
}
puts "SRAM feeds: $feeds tree nets relieved"

detailed_placement
estimate_parasitics -placement
foreach inst [macro_instances] {
    puts [format "  %-48s offset %5.1f ps" [$inst getName] [sram_offset $inst]]
}
