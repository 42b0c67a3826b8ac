# =============================================================================
# settings.tcl: layout settings of the 1.5 GHz grade that differ
# =============================================================================

# Read right after the released settings (stage.tcl); every value not set
# here is the released engine's

# =============================================================================
# Floorplan
# =============================================================================

# Growth of synthesized to routed cells, measured on the grade's last routed
# run. The grade's repair and hold cells take it past the 18.7% that the
# released outline holds within the band (specification, section 17.4).
set growth_routed           0.183

# =============================================================================
# Power grid
# =============================================================================

# The workload runs at the grade's period, so cell and SRAM power rise by
# about 11%. M7 straps at half the pitch take the M6 level's drop to a
# quarter, on the layer with the least signal wire.
set cell_power_per_um2      0.00433
set sram_power_mw           3.5
set grid_m7                 {M7     0.544   10.80   5.40}

# =============================================================================
# Placement
# =============================================================================

set slvt_path_count         4000

# =============================================================================
# Clock tree
# =============================================================================

# A port register must lie within 5% of the period from the mean arrival,
# 33.3 ps at the grade's period. With the released skew bound of 30 ps the
# bank registers of the north row came out 38 to 40 ps behind the mean at SS.
set clock_max_skew          20.0

# =============================================================================
# Spares
# =============================================================================

# The spare cells go in after the clock tree, so global route reads the
# spare stage's database
set grade_inputs            {global_route {8_cts 8_spares}}
