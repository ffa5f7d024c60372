# ============================================================================
# views.tcl : partition abstract LEF or one corner's timing view
# ============================================================================

set partition $::env(PARTITION)
set views     $::env(VIEWS_DIR)

read_db $::env(PARTITION_DB)

if {$::env(VIEW) eq "lef"} {

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  # Every layer that the partition uses is blocked over its whole outline.
  # Shapes grown from a routed partition cover its own pins, and the top's
  # router then shorts to them.
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef

} else {

  # --------------------------------------------------------------------------
  # Timing view of one corner
  # --------------------------------------------------------------------------
  # One corner a session, because with several loaded every view would get
  # the slow corner's clock-to-output.
  set corner $::env(CORNER)
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }

  # The SDC is the partition's own without set_driving_cell, which would
  # otherwise be counted into every arc of the view.
  # A partition with its own tree is timed with propagated clocks, so that
  # the view carries the tree's insertion delay for the top to balance.
  set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
  if {$clock_tree} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }

  if {$::env(PARTITION_SPEF) ne ""} {
    read_spef $::env(PARTITION_SPEF)
  } else {
    estimate_parasitics -placement
  }

  write_timing_model -library_name ${partition}_$corner -cell_name $partition \
    $views/${partition}_$corner.lib
}
