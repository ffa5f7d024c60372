# ============================================================================
# reports.tcl : area, utilization and timing of a stage
# ============================================================================

set report [open $build/$stage.rpt w]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
# Taps, end caps and fill are left out of the cell count, but taps count
# in the utilization.
set cells      0
set cell_area  0.0
set tap_area   0.0
set macros     0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  switch -glob -- [$master getType] {
    BLOCK* {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_WELLTAP - ENDCAP* {
      set tap_area [expr {$tap_area + $area}]
    }
    CORE_SPACER {}
    default {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

set core      [$block getCoreArea]
set die       [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used      [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

set figures [dict create \
  stage            $stage \
  die_um           [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  core_area_um2    [format %.1f $core_area] \
  cells            $cells \
  cell_area_um2    [format %.1f $cell_area] \
  tap_area_um2     [format %.1f $tap_area] \
  macros           $macros \
  macro_area_um2   [format %.1f $macro_area] \
  utilization_pct  [format %.2f [expr {100.0 * $used}]]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Before the tree: slow corner, ideal clocks, wires estimated from the
# placement. From the tree on, both corners with propagated clocks, and the
# stage says where the wires come from (placement, global routing or
# extraction, which it has read already).
if {![info exists parasitics]} {
  set parasitics placement
}
if {$stage ne "floorplan"} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  dict set figures setup_wns_ps [format %.1f [worst_slack -max]]
  dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
  dict set figures hold_wns_ps  [format %.1f [worst_slack -min]]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach corner {slow fast} {
    dict set figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
  }
  foreach corner {slow fast} {
    dict set figures clock_latency_${corner}_ps [format %.1f [mean_clock_arrival $clock_port $corner]]
  }
}

dict for {key value} $figures {
  puts $report [format "%-24s %s" $key $value]
  puts [format "$stage: %-24s %s" $key $value]
}

if {$stage ne "floorplan"} {
  puts $report ""
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/$stage.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/$stage.rpt
} else {
  close $report
}
