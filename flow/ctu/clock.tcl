# ============================================================================
# clock.tcl : ctu clock trees, port budgets and repair
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/placed.odb
source $flow/common/read_views.tcl
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source $flow/ctu/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set_routing_layers -signal $routing_layers -clock $routing_layers

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The trunks run on M5 and
# above, at about 19.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The SDC is read again so that the port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold

detailed_placement
check_placement -verbose -report_file_name $build/check_cts.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set stage cts
source $flow/ctu/reports.tcl
write_db  $build/cts.odb
write_def $build/cts.def
