# ============================================================================
# route_stage.tcl : global and detailed routing, fill
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/cts.odb
source $flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

source $flow/$level/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

source $flow/common/pin_strips.tcl
set pin_strips {}
if {[info exists macro_pin_strip]} {
  set pin_strips [add_pin_strips $macro_pin_strip]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The stage stops here on any overflow.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin

# The margin pass leaves only the window ends short, and those are sized
# by the window step. A second pass at a margin of 0 pads ends that meet
# hold already, so there is none.
if {[info exists window_ports]} {
  source $flow/common/port_windows.tcl
}
detailed_placement
global_route -end_incremental

set stage groute
set parasitics global_routing
source $flow/common/reports.tcl

# Detailed routing starts only from a global route that nearly meets setup.
if {[worst_slack -max] < $route_setup_floor} {
  error [format "route: setup WNS %.1f ps at global route is below %.1f ps" [worst_slack -max] $route_setup_floor]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A call that ends with violations left goes on from its wires, so the
# router is called again, twice at most, while any remain.
proc route_violations {report} {
  set handle [open $report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

for {set call 0} {$call < 3} {incr call} {
  detailed_route \
    -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer    [lindex [split $route_signal_layers -] 1] \
    -output_drc $build/route_drc.rpt \
    -verbose 1
  set violations [route_violations $build/route_drc.rpt]
  puts "route: call [expr {$call + 1}] of the router leaves $violations violations"
  if {$violations == 0} break
}
remove_pin_strips $pin_strips

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build/routed.odb
write_def $build/routed.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/routed.spef
read_spef  $build/routed.spef

set stage routed
set parasitics extracted
source $flow/common/reports.tcl
