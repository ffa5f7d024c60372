# ============================================================================
# route.tcl : ctu detailed route, fill, extraction and hand-off
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/grt.odb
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

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
read_guides $build/route.guide
detailed_route \
  -output_drc $build/route_drc.rpt \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build/check_route.rpt

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $build/routed.odb
write_def     $build/final.def
# Taps and fillers have no timing view, so they stay out of the netlist.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[$db findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $::top_corners {
  read_spef -corner $corner $build/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set stage routed
set parasitics extracted
source $flow/ctu/reports.tcl
