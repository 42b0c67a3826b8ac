# =============================================================================
# settings.tcl: layout settings of revision B over the grade's
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# The outline of 1.3: with the grade's synthesized area this growth gives
# its 612 rows (specification, section 17.4, Table 24), and make
# g15b-outline holds the placed and final DEF to 1.3's
set growth_routed           0.170

# =============================================================================
# Clock gates
# =============================================================================

# Inferred gates that drive up to this many registers take a cell that
# drives them without a buffer behind it (specification, section 18.6)
set gate_inferred_cell      ICGx1_ASAP7_75t_L
set gate_driving_cell       ICGx3_ASAP7_75t_L
set gate_driving_loads      16

# =============================================================================
# Clock tree
# =============================================================================

# One north-row SRAM of the outline of 1.3 has no net of its set's tree
# within 80 um. The SRAMs aim 10 ps further ahead of their bank registers,
# since their feeds no longer load the tree. The tree stage's placement
# estimate puts the north-row SRAMs of bank 0 about 15 ps further behind
# than the routed layout does, so it stops only below -50 ps, and the
# routed check holds -40 ps.
set sram_feed_distance      100.0
set sram_clock_offset       30.0
set sram_offset_floor       -50.0

# Once the taps are in, the SRAM feeds are split off the tree nets, every
# gate of the RTL in turn takes the clock nearest the mean arrival of all
# registers, and the line_in gate the one nearest the bank registers that
# it writes (specification, section 18.6)
set tree_stage_scripts      {g15b/flow/sram_feeds.tcl g15b/flow/gate_delays.tcl}
set gate_clock_delays       {{g_set*.u_gate.u_cell all} {g_lane*_gate.u_cell all} {u_addr_gen_gate.u_cell all}
                             {u_line_out_gate.u_cell all} {u_line_in_gate.u_cell bank}}
set gate_delay_cells        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set gate_delay_reach        60.0
set gate_delay_tolerance    5.0

# =============================================================================
# Stage inputs
# =============================================================================

# The tree stage reads the sized gates, global route the spares as in the
# grade, and the final stage the routed database with its port buffers
set grade_inputs            {cts {7_placed 7_gates} global_route {8_cts 8_spares}
                             eco {10_detail_route 10_ports}}

# =============================================================================
# ECO
# =============================================================================

# The final stage sets the hold uncertainty inside reg_clk from the gap
# between the port reference registers of the layout and of sign-off, on
# top of the constraints' 8 ps, in place of the grade's measured 10 ps
set reg_clk_hold_uncertainty 8.0
set reg_clk_reference_script g15b/flow/reg_clk_reference.tcl
