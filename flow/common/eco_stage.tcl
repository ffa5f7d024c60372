# ============================================================================
# eco_stage.tcl : repair round on the routed database, final views
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/routed.odb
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
read_spef $build/routed.spef
source $flow/common/pin_strips.tcl

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------
set eco_step routed
source $flow/$level/eco.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef  $build/final.spef

set stage final
set parasitics extracted
source $flow/common/reports.tcl
