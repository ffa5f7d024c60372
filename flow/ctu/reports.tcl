# ============================================================================
# reports.tcl : ctu cell counts, hub utilization and timing
# ============================================================================

set report [open $build/$stage.rpt w]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Taps and end caps are left out of the counts, but count in the hub's
# utilization where they stand in its region.
set region_box [lindex [[$block findRegion hub] getBoundaries] 0]
set region_area [expr {[microns [$region_box getDX]] * [microns [$region_box getDY]]}]

set hub_cells   0
set top_cells   0
set cell_area   0.0
set region_used 0.0
set partitions  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr partitions [$master getName]
    continue
  }
  set type [$master getType]
  set in_region 0
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set in_region [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
                         [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
  }
  if {$in_region} {
    set region_used [expr {$region_used + $area}]
  }
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$inst getGroup] ne "NULL"} {
    incr hub_cells
  } else {
    incr top_cells
  }
}

# Partition cell counts come from their own placement reports.
set all_levels [expr {$hub_cells + $top_cells}]
dict for {name copies} $partitions {
  set cells 0
  set handle [open build/$name/placed.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^cells\s+([0-9]+)} $line -> cells]} break
  }
  close $handle
  set all_levels [expr {$all_levels + $copies * $cells}]
  dict set partition_cells $name $cells
}

set die [$block getDieArea]
set figures [dict create \
  stage               $stage \
  die_um              [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]] \
  hub_region_um       [format "%.3f x %.3f" [microns [$region_box getDX]] [microns [$region_box getDY]]] \
  hub_cells           $hub_cells \
  top_buffers         $top_cells \
  top_cells           [expr {$hub_cells + $top_cells}] \
  top_cell_area_um2   [format %.1f $cell_area] \
  hub_utilization_pct [format %.2f [expr {100.0 * $region_used / $region_area}]]]
dict for {name cells} $partition_cells {
  dict set figures ${name}_cells $cells
}
dict set figures all_levels_cells $all_levels

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Slow corner, partitions by their views, wires estimated from placement.
if {$stage ne "floorplan"} {
  estimate_parasitics -placement
  dict set figures setup_wns_ps [format %.1f [worst_slack -max]]
  dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
  dict set figures hold_wns_ps  [format %.1f [worst_slack -min]]
}

dict for {key value} $figures {
  puts $report [format "%-20s %s" $key $value]
  puts [format "$stage: %-20s %s" $key $value]
}
close $report

if {$stage ne "floorplan"} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/$stage.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/$stage.rpt
}
