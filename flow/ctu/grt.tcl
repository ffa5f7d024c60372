# ============================================================================
# grt.tcl : ctu global route and repair on its wires
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/cts.odb
source $flow/ctu/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

source $flow/ctu/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment

global_route \
  -guide_file $build/route.guide \
  -congestion_report_file $build/congestion.rpt \
  -congestion_iterations 100

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup

# Hold repair pads die outputs that meet hold by far: in a trial build it
# put 453 hold buffers on 147 fab_out_data pins whose least hold slack at
# FF was 38 ps. Their required time follows a hub register, whose clock
# shares only the tree's first levels with the scheduler's, and read
# without that common path's credit (26 ps) the least slack is 12 ps,
# which the repair's pessimism on wires takes under the margin. A die
# output that meets hold by twice the margin keeps its nets out of the
# repair, from its port back to the partition pin or cell that drives its
# port buffer. Sign-off and flat timing read them.
set held_nets {}
foreach port [get_ports * -filter "direction == output"] {
  if {[get_property $port slack_min] < 2 * $hold_margin} continue
  set net [get_nets -of_objects $port]
  lappend held_nets $net
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_macro]} continue
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lappend held_nets [get_nets -of_objects $input]
    }
  }
}
puts "grt: [llength $held_nets] nets of die outputs kept out of hold repair"
set_dont_touch $held_nets
repair_hold -hold_margin $hold_margin
unset_dont_touch $held_nets
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion.rpt

check_placement -verbose -report_file_name $build/check_grt.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set stage grt
estimate_parasitics -global_routing
source $flow/ctu/reports.tcl
write_db $build/grt.odb
write_guides $build/route.guide
