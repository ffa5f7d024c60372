# ============================================================================
# setup.tcl : ctu_port implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_height         91.80
set core_margin         0.54
set target_utilization  0.54
set site_name           asap7sc7p5t

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_master        fakeregfile_128x64
set macro_keepout       1.08
set phy_band            6.48
set bank_channel        17.28

# Four macros, two bank channels and 14 um of rows between the pairs, so
# that the middle rows get taps.
set macro_width         [expr {double([[[ord::get_db] findMaster $macro_master] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set min_core_width      [expr {4 * $macro_width + 2 * $bank_channel + 14.0 + 2 * $macro_keepout}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers_vertical   M5
set pin_layers_horizontal M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set strap_pitch_m3      10.8
set strap_pitch_m4      10.8
set strap_pitch_m5      5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set density_margin      0.10
set routing_layers      M1-M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count    4
