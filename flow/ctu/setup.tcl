# ============================================================================
# setup.tcl : ctu top-level implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name           asap7sc7p5t
set site_width          0.054
set row_height          0.27
set core_margin         0.54

# Partition origins snap to a grid common to the sites and the M4 and M5
# tracks, so the partitions' pins stay on the top's tracks.
set placement_grid      0.432

set edge_channel        6.0
set partition_channel   6.0
set hub_channel         3.0
set partition_keepout   0.54

# ----------------------------------------------------------------------------
# Hub region
# ----------------------------------------------------------------------------
set hub_prefix          u_hub
set hub_max_utilization 0.60

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set phy_pin_layer       M5
set fabric_pin_layers   {M5 M7}
set side_pin_layers     {M4 M6}
set pin_depth           0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps as {layer width spacing pitch}. M3 reaches into every 6 um
# channel. M6 and M7 leave most tracks to the far ports' buses and the
# fabric pins. M8 and M9 carry no signals and are wide.
#
# M6 is twice as dense as M7, so that each M5 supply strap of a partition is
# fed every 5.4 um. The partitions' abstracts cut those straps halfway
# between the M6 strap pairs that this rule and the partition rows of
# strip.tcl give, and the views are written again when either changes.
set strap_m3            {M3 0.090 0.090 5.4}
set strap_m6            {M6 0.288 0.352 5.4}
set strap_m7            {M7 0.544 0.480 10.8}
set strap_m8            {M8 1.600 2.450 8.1}
set strap_m9_width      4.0
set strap_offset        1.0

set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# Bumps: each rail on a 40 um grid, the other rail offset by half a pitch
# in both directions, the lowest rows over the macro band along the south
# edge of the ports.
set bump_pitch          40.0
set bump_first_row      20.0
set bump_pad            12.0
set bump_edge_margin    20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set routing_layers      M2-M7
set density_margin      0.10
set port_buffer         BUFx4_ASAP7_75t_R
set die_hold_buffer     HB4xp67_ASAP7_75t_R
set die_hold_partitions {ctu_port}
# Only the PHY outputs take a hold buffer. A scan output leaves from a chain
# end anywhere in a port, and its budget of 40% of the period has no room
# for the hold buffer's delay.
set die_hold_outputs    {phy*}
# Farthest run along the edge, in um, between a die pin and its port pin
# that still takes the hold buffer.
set die_hold_reach      20.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Clock nets keep off M2 and M3, which the hub's cells crowd.
set clock_routing_layers    M4-M7
set global_route_adjustment 0.25
set filler_cells            {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The hub's chains are scan_in[20] to [22]: chain 20 on apb_pclk, the
# others on core_clk.
set hub_chains          {20 apb_pclk 21 core_clk 22 core_clk}

# A partition scan pin farther than this from its die pin, in um along x
# and y, gets a pipeline flop.
set scan_pipeline_reach 200.0
set scan_pipeline_gap   1.5
set scan_pipeline_flop  DFFHQNx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffer        BUFx12_ASAP7_75t_R
set clock_trunk_buffer  BUFx12_ASAP7_75t_R
set clock_root_buffer   BUFx16f_ASAP7_75t_R
set clock_root_inset    2.0
set clock_wire_layer    M5
set hold_margin         10

# Delay buffers that even out a partition pin. Into a port's clock pin at
# SS they add between about 25 and 50 ps, and the one that fits best is
# taken at each step.
set clock_delay_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                         BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_delay_limit   4
