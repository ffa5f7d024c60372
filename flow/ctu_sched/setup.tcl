# ============================================================================
# setup.tcl : ctu_sched implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline of the RTL freeze is fixed, and the logic of F-2 and F-4
# filled its old core of 84.834 x 63.72 um to 53.5% after routing. The core
# now takes the whole die width and one row less of margin at the south and
# north edges. The supply rails stand out of the core by half their width,
# so a core edge on the die edge is kept only at the west and east ends of
# the rows, where no rail ends.
set core_height         64.26
set core_margin         0.27
set core_margin_x       0.0
# The tree, its insertion-delay chain and hold repair add about 22% of area
# after placement, so the logic fills the core to 47% at placement.
set target_utilization  0.47
set site_name           asap7sc7p5t
# Outline of the RTL freeze, a die of 85.914 x 64.800 um
set fixed_core_width    85.914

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
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count    4

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_port          core_clk
set hold_margin         10
set clock_delay_cell    BUFx4_ASAP7_75t_R

# At the fast corner the registers behind fab_out_ready are clocked 25 to
# 35 ps later against the top's reference than against the partition's own,
# so these inputs are repaired with a margin of their own. The delay then
# goes on the branches to those registers, and not on the top-level input
# net, which also carries the setup path to u_release.outstanding. The
# port and domain fields of each fab_in lane feed the arrival-order
# registers directly and see the same skew.
set input_hold_ports    {fab_out_ready[*] fab_in_valid[*]}
foreach lane {0 1 2 3} {
  for {set bit 112} {$bit <= 117} {incr bit} {
    lappend input_hold_ports "fab_in_data\[[expr {128 * $lane + $bit}]\]"
  }
}
set input_hold_margin   30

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
