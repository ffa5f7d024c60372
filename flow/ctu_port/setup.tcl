# ============================================================================
# setup.tcl : ctu_port implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_height         97.20
set core_margin         0.54
# The tree, hold repair and buffering add about 6.5% of area after
# placement, so the core is sized below the routed target of 54%.
set target_utilization  0.507
# Release 1.3 keeps the outline of release 1.2, so its new logic raises the
# utilization instead of the width.
set fixed_core_width    102.870
set site_name           asap7sc7p5t

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_master        fakeregfile_128x64
set macro_keepout       1.08
set phy_band            6.48
set bank_channel        17.28
# Constant macro pins share a tie cell in groups along the macro edge.
set macro_tie_group     16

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
# Die inputs
# ----------------------------------------------------------------------------
# Inputs wired to a die pin arrive ahead of the partition's mean clock by
# the top tree's spread, so their input buffers are hold buffers.
set die_input_ports     {phy_rx_data[*] phy_rx_lock[*]}
set die_input_buffer    HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count    4

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_port          core_clk
set hold_margin         10
set macro_clock_buffer  BUFx12f_ASAP7_75t_R
set macro_gate_sizes    {ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}

# Release outputs, clocked early, whose inverter is sized for both checks.
set window_ports        {holds[*]}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_signal_layers M2-M5
set route_clock_layers  M4-M5
# M2 loses tracks to the rails and has none to spare: a cut of 0.2 there
# overflowed. The other layers are filled to 25 to 50% on average, with
# local peaks that no layer-wide cut reaches, so no capacity is held back.
set route_adjustments   {}
set route_setup_floor   -20
set macro_pin_strip     0.10
set fill_cells          {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
