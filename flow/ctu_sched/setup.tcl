# ============================================================================
# setup.tcl : ctu_sched implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core takes the whole die width and one row less of margin at the
# south and north edges. The supply rails stand out of the core by half
# their width, so a core edge on the die edge is kept only at the west and
# east ends of the rows, where no rail ends. The height, 187 rows, brings the
# routed cells to 52% of the core.
set core_height         50.49
set core_margin         0.27
set core_margin_x       0.0
# The tree, its insertion-delay chain and hold repair add about 6% of area
# after placement, so the logic fills the core to 49% at placement. The
# floorplan check holds the placed core to this figure.
set target_utilization  0.49
# The width is held by the fabric pins on the north edge, which need both
# vertical pin layers across it.
set fixed_core_width    83.538
set site_name           asap7sc7p5t

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers_vertical   {M3 M5}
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
# fab_out_ready is left out: it starts the pick's longest path, and hold
# repair pads only its short branches into the lane buffers.
set die_input_ports     {fab_in_valid[*] fab_in_data[*]}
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
set clock_delay_cell    BUFx4_ASAP7_75t_R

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
set fill_cells          {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
