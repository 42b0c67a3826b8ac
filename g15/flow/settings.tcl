# =============================================================================
# settings.tcl: layout settings of the 1.5 GHz grade that differ
# =============================================================================

# Read right after the released settings (stage.tcl); every value not set
# here is the released engine's

# =============================================================================
# Floorplan
# =============================================================================

# Growth of synthesized to routed cells. The grade's repair and hold cells
# grow with density, so it measured 20.9% in the released outline and 21.0%
# at 614 rows (both over the band) but 18.3% at 617 rows (under it); this
# value gives the 615 rows between them (specification, section 17.4).
set growth_routed           0.190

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

# The tree stage stops lower than the released -40 ps, since the grade's own
# stage after it sizes up the drivers of the SRAM taps and the router's M7
# riser gives the north row 13 to 19 ps back; the routed layout keeps -40 ps
set sram_offset_floor       -60.0

# =============================================================================
# Spares
# =============================================================================

# The grade's own stages after the clock tree size up the drivers of the SRAM
# clock taps and place the spares, so global route reads the spare stage's
# database
set grade_inputs            {global_route {8_cts 8_spares}}
