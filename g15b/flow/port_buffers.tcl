# =============================================================================
# port_buffers.tcl: output ports driven by buffers of their own
# =============================================================================

# An output port whose net also feeds cells inside the block makes those
# cells see the load that the design around the block puts on the port, and
# the views cannot follow that: their input arcs are written with each
# output at the largest load of its tables, while flat timing takes the
# constraints' load (specification, section 18.8). This stage gives each
# such port, on the routed database, a buffer that drives the port alone,
# next to its pin, and keeps the port's net from later repair. The nets
# that change are routed anew; every other wire stays as it is.

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_clocked_stage 10_detail_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file join $results_dir reports]
set buffer_master [[ord::get_db] findMaster $port_buffer]
if {$buffer_master eq "NULL"} {
    error "port_buffers: no master $port_buffer"
}

# Loads inside the block on an output port's net
proc inside_loads {bterm} {
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set shared {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [llength [inside_loads $bterm]] > 0} {
        lappend shared $bterm
    }
}
puts "port buffers: [llength $shared] output ports share their net with cells inside"

set core [$block getCoreArea]
set touched [dict create]
if {[llength $shared] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach bterm $shared {
        set name [$bterm getName]
        set inner_net [$bterm getNet]
        set moved [llength [inside_loads $bterm]]
        set base [regsub -all {[^A-Za-z0-9_]} $name _]
        set net_name [$inner_net getName]

        # The driver and the loads inside keep their net, renamed, which the
        # buffer's input joins; the port takes a new net under the old name,
        # so that the netlist and the parasitics name it as before
        $inner_net rename "port_feed_$base"
        set port_net [odb::dbNet_create $block $net_name]
        set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$base"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $port_net
        $port_net setDoNotTouch 1

        # Placed at the pin, inside the core; legalizing moves it to a site
        set box [$bterm getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        dict set touched $inner_net 1
        dict set touched $port_net 1
        puts [format "  %-16s buffer at %.3f %.3f um, %d loads inside stay on the driver" $name \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
    }
    detailed_placement

    # The renamed nets lost the port and gained a buffer input, so the
    # router lays them and the port nets anew
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $report_dir/10_ports_drc.rpt -verbose 1
} else {
    detailed_route -check_only -output_drc $report_dir/10_ports_drc.rpt
}

# Every output port is now driven by a cell that nothing inside loads
set left 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [llength [inside_loads $bterm]] > 0} {
        puts "port buffers: [$bterm getName] still shares its net"
        incr left
    }
}
if {$left > 0} {
    error "port_buffers: $left output ports still share their net with cells inside"
}

set drc_count [route_violations $report_dir/10_ports_drc.rpt]
set wiring_faults [check_wiring]
if {$drc_count > 0} {
    error "port_buffers: $drc_count router violations"
}

# The database is written before extraction, which drops the router's
# patches
write_stage 10_ports
extract_parasitics -ext_model_file $rcx_rules -for_timing
stage_figures 10_ports [list port_buffers [llength $shared] drc $drc_count wiring_faults $wiring_faults \
                            rerouted_nets [dict size $touched]]
