# =============================================================================
# reg_clk_reference.tcl: reg_clk port reference as sign-off takes it
# =============================================================================

# The final stage sources this once the wires are extracted. The register
# port's delays count from the reg_clk register nearest the mean arrival at
# every corner that the session holds. This session holds SS and FF, and
# sign-off times hold at FF alone, so the two can take different registers.
# The constraints are read again on the extracted wires, and the hold
# uncertainty inside reg_clk grows by the FF arrival gap between the two
# picks, which covers the port paths in both directions (specification,
# section 18.5).

read_timing_constraints
set_propagated_clock [all_clocks]

# Registers of reg_clk and their latency at each corner, as the
# constraints' own helper measures them
set latencies [::clock_arrival::sinks reg_clk]
foreach corner {slow fast} {
    if {![dict exists $latencies $corner]} {
        error "reg_clk_reference: no reg_clk latencies at the $corner corner"
    }
}

proc corner_mean {pins} {
    return [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}

set means [dict map {corner pins} $latencies {corner_mean $pins}]
set layout_pick ""
set signoff_pick ""
dict for {pin fast_time} [dict get $latencies fast] {
    set layout_off 0.0
    foreach corner {slow fast} {
        set off [expr {abs([dict get $latencies $corner $pin] - [dict get $means $corner])}]
        set layout_off [expr {max($layout_off, $off)}]
    }
    set signoff_off [expr {abs($fast_time - [dict get $means fast])}]
    if {$layout_pick eq "" || $layout_off < $layout_best} {
        set layout_pick $pin
        set layout_best $layout_off
    }
    if {$signoff_pick eq "" || $signoff_off < $signoff_best} {
        set signoff_pick $pin
        set signoff_best $signoff_off
    }
}

set gap [expr {abs([dict get $latencies fast $signoff_pick] - [dict get $latencies fast $layout_pick])}]
set extra [expr {ceil($gap)}]
set_clock_uncertainty -hold [expr {$reg_clk_hold_uncertainty + $extra}] -from [get_clocks reg_clk] -to [get_clocks reg_clk]
puts [format "reg_clk reference: layout %s, sign-off at FF %s, %.1f ps apart at FF; hold uncertainty inside reg_clk %.0f + %.0f ps" \
          [get_full_name $layout_pick] [get_full_name $signoff_pick] $gap $reg_clk_hold_uncertainty $extra]
