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
repair_hold -hold_margin $hold_margin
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
