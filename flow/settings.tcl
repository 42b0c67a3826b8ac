# =============================================================================
# settings.tcl: layout settings of fft_engine, by stage
# =============================================================================

set design_top              fft_engine
set platform_dir            $::env(FLOW_HOME)/platforms/asap7
set results_dir             $::env(PNR_DIR)

# =============================================================================
# Libraries
# =============================================================================

set tech_lef                $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master            fakeram_256x64
set macro_lefs              [list $platform_dir/lef/fakeram_256x64.lef]

# Slow corner for setup, with the SRAM's typical view
set slow_libs {}
foreach vt {R L SL} {
    set lib_dir $platform_dir/lib/NLDM
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_libs              [list $platform_dir/lib/NLDM/fakeram_256x64.lib]

# Fast corner for hold from the clock tree on, and the typical corner for
# the clock slew limit. The SRAM's typical view serves every corner, derated
# by the constraints.
foreach {corner tag} {fast FF typical TT} {
    set ${corner}_libs {}
    foreach vt {R L SL} {
        set lib_dir $platform_dir/lib/NLDM
        lappend ${corner}_libs \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
}

# Fractional drive strengths are barred as on the platform. The HB delay cells
# fall under *xp* too, and each hold repair frees them in LVT and RVT alone,
# so that one cell gives the delay of several buffers.
set dont_use_cells          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set hold_delay_cells        {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# SLVT is held back until LVT repair is done, to keep it under 35% of cells.
# Then only the cells of the worst failing paths take it, and LVT repair
# runs again.
set slvt_cells              *_ASAP7_75t_SL
set slvt_path_count         1000

# =============================================================================
# Timing
# =============================================================================

# OCV and the SRAM's derate come with the constraints
set rc_script               $platform_dir/setRC.tcl
set rcx_rules               $platform_dir/rcx_patterns.rules

# =============================================================================
# Floorplan
# =============================================================================

set site_name               asap7sc7p5t
set row_height              0.270
set site_width              0.054
set die_aspect              1.6
set core_margin             1.080

# Utilization target of the routed design, and the growth of the
# synthesized cell area to the routed standard cells (scan, tree, repair and
# hold cells), as measured on the last routed run; the specification,
# section 11.1, gives the derivation
set util_target             0.63
set growth_routed           0.175

set keepout_size            25.0
set keepout_x_fraction      0.35
set keepout_y_fraction      0.50
set keepout_layers          {M1 M2 M3 M4 M5}

set macro_halo              2.0
set macro_channel           12.0

# Neighbouring pairs stand apart, since their M4 shapes come within the
# spacing rule where the macros meet
set macro_pair_gap          2.0
set macro_grid              0.048

set pin_layers_west_east    {M4 M6}
set pin_layers_north        {M5 M7}
set pin_edge_margin         4.0
set pin_patterns_west       {in_*}
set pin_patterns_east       {out_*}
set pin_patterns_north      {reg_* clk rst_n test_mode scan_*}

# =============================================================================
# Power grid
# =============================================================================

# Power for the drop budget is an estimate until the workload gives a figure,
# scaled from about 90 mW for 23,000 um2 of placed cells at 1.35 GHz
set supply_volts            0.63
set ir_drop_fraction        0.02
set sram_power_mw           3.0
set cell_power_per_um2      0.0039

#   layer                   width   pitch   offset
set grid_rail_m1            {M1     0.018   0.54    0.0}
set grid_rail_m2            {M2     0.018   0.54    0.0}
set grid_m5                 {M5     0.312   10.80   2.70}
set grid_m6                 {M6     0.288   10.80   2.70}
set grid_m7                 {M7     0.544   21.60   5.40}
set grid_m8                 {M8     1.600   10.80   5.40}

# V6 and V7 arrays at the default cut pitch break the via spacing rule
set grid_cut_pitch_v6       0.078
set grid_cut_pitch_v7       0.078

# Sheet resistance in ohm per square, from the platform's layer values
array set sheet_ohm {
    M1 1.27  M2 0.83  M5 0.46  M6 0.38  M7 0.40  M8 0.34
}

# =============================================================================
# Taps
# =============================================================================

set tap_master              TAPCELL_ASAP7_75t_R
set tap_distance            25.0
set row_min_width           14.0

# =============================================================================
# Scan
# =============================================================================

set scan_chain_count        16

# The reg_clk flops start the chain under the register port, so scan_in[7]
# alone is timed against reg_clk
set scan_register_chain     7
set scan_flop_pattern       DFFHQN*
set scan_cell_prefix        SDFH
set nonscan_flop_pattern    DFFASRHQN*
set lockup_cell             DLLx1_ASAP7_75t_L
set scan_enable_buffer      BUFx4_ASAP7_75t_L
set scan_enable_fanout      32

# =============================================================================
# Placement
# =============================================================================

set place_density           0.65
set port_buffer             BUFx4_ASAP7_75t_L
set signal_layers           M2-M7
set route_layer_adjustment  0.25
set clock_layers            M4-M7
set setup_margin            0.0

# =============================================================================
# Clock tree
# =============================================================================

set clock_wire_layer        M5
set clock_root_buffer       BUFx12_ASAP7_75t_L
set clock_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew          30.0
set clock_max_slew          60.0
set macro_clock_pin         clk

set sram_clock_buffer       BUFx12_ASAP7_75t_L

# Each SRAM is clocked about this far ahead of its earliest bank register at
# FF, by a buffer at its pin fed from a trunk net driven near it. The north
# row's clock pins lie 40 um up their channels, and that wire takes most of
# the offset there, so the stage stops only on an SRAM clocked later than
# the floor, which hold repair can no longer mend with a few cells an input.
set sram_clock_offset       20.0
set sram_feed_distance      80.0
set sram_offset_floor       -40.0

# Hold is repaired at the fast corner with this much in hand, and setup at
# the slow corner
set hold_margin             5.0

# =============================================================================
# Routing
# =============================================================================

# Decap first, then plain fill for the gaps it leaves, in every threshold
# voltage, since a gap takes fill of its neighbours' implant
set fill_cells {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}

# =============================================================================
# ECO
# =============================================================================

# Slack kept in hand on extracted wires before the routed database is left
# as it is; sign-off extracts again, so hold keeps a little
set eco_setup_margin        0.0
set eco_hold_margin         2.0
