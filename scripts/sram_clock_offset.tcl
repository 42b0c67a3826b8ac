# =============================================================================
# sram_clock_offset.tcl: SRAM clock offset on routed wires, one corner
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

# Clock arrivals at the registers that drive an SRAM's inputs, as in the
# clock tree stage
proc bank_register_arrivals {inst property} {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && lib_pin_name != $::macro_clock_pin"]
    set arrivals {}
    foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
        if {[get_property $cell ref_name] eq $::macro_master} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            set arrival [get_property $clock_pin $property]
            if {$arrival eq ""} {
                error "no clock arrival at [get_full_name $clock_pin]"
            }
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "no registers drive the inputs of $name"
    }
    return $arrivals
}

# Every driver with a load must carry extracted parasitics. The listing
# also names outputs left open (unused read data, adder carries), which
# are skipped.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set counted 0
    set listed 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr counted $count
            continue
        }
        set driver [get_pins -quiet $line]
        if {[llength $driver] != 1} {
            set driver [get_ports -quiet $line]
        }
        if {[llength $driver] != 1} {
            error "unparsed line of the annotation report: $line"
        }
        incr listed
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            error "driver $line has loads but no extracted parasitics"
        }
    }
    if {$counted != $listed} {
        error "annotation report counts $counted drivers but lists $listed"
    }
}

proc run_measure {} {
    set stage [need_env SRAM_OFFSET_STAGE]
    set corner [need_env SRAM_OFFSET_CORNER]
    set table_file [need_env SRAM_OFFSET_TABLE]
    need_env PNR_SDC

    # X at FF counts from the earliest bank register, X_SS at SS from the latest
    switch -- $corner {
        fast    { set property arrival_min_rise }
        slow    { set property arrival_max_rise }
        default { error "SRAM_OFFSET_CORNER must be fast or slow, not $corner" }
    }
    set odb [file join $::results_dir $stage.odb]
    if {![file readable $odb]} {
        error "missing database $odb"
    }

    # One corner a session, because a clock's latency mixes the corners
    # when several are loaded
    set ::clock_tree_built 1
    read_stage $stage $corner
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
            error "clock net [$net getName] has no routed wire"
        }
    }
    extract_parasitics -ext_model_file $::rcx_rules -for_timing
    check_annotation

    set srams [macro_instances]
    if {[llength $srams] == 0} {
        error "no $::macro_master instances in $stage"
    }
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]

    set table [open $table_file.part w]
    puts $table "# SRAM clock offset of $stage, $corner corner, extracted wires (ps)"
    puts $table [format "# %-46s %-5s %9s %9s %9s %8s %8s" sram row registers pin bank offset slew]
    foreach inst $srams {
        set row [expr {[[$inst getBBox] yMin] > $middle ? "north" : "south"}]
        set clock_pin [get_pins [$inst getName]/$::macro_clock_pin]
        set pin_arrival [get_property $clock_pin $property]
        set slew [get_property $clock_pin slew_max]
        if {$pin_arrival eq "" || $slew eq ""} {
            error "no clock at [get_full_name $clock_pin]"
        }
        set arrivals [bank_register_arrivals $inst $property]
        if {$corner eq "fast"} {
            set bank [tcl::mathfunc::min {*}$arrivals]
        } else {
            set bank [tcl::mathfunc::max {*}$arrivals]
        }
        puts $table [format "sram %-46s %-5s %9d %9.1f %9.1f %8.1f %8.1f" [$inst getName] $row \
                         [llength $arrivals] $pin_arrival $bank [expr {$bank - $pin_arrival}] $slew]
    }
    puts $table "end [llength $srams]"
    close $table
    file rename -force $table_file.part $table_file
    puts "wrote $table_file"
}

if {[catch {run_measure} message]} {
    puts "FAIL  SRAM clock offset could not be measured: $message"
    exit 1
}
