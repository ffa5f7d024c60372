# ============================================================================
# partition_clock.tcl : mean register clock arrival of a partition view
# ============================================================================

read_db $::env(PARTITION_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# The same session as the partition's timing view, so that the mean is
# taken on the clock paths that the view's arcs contain.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(PARTITION_SPEF)

set mean [mean_clock_arrival core_clk]
set report [open $::env(REPORT) w]
puts $report [format "%s %s mean_clock_arrival %.2f ps" $::env(PARTITION) $::env(CORNER) $mean]
close $report
