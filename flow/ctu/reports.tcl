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
  if {$in_region && $type ne "CORE_SPACER"} {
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

# Partition cell counts come from the reports of the stage that their
# views were written from.
set all_levels [expr {$hub_cells + $top_cells}]
dict for {name copies} $partitions {
  set cells 0
  set handle [open [string map [list %s $name] $::env(PARTITION_REPORT)]]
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
# Partitions by their views. Before the tree: slow corner, ideal clocks,
# wires from the placement. From the tree on, hold at both corners, and the
# wires as the stage has them: placement, global routes or extraction, which
# the stage has read already.
if {![info exists parasitics]} {
  set parasitics placement
}
set corners [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? $::top_corners : {}}]
if {$stage ne "floorplan"} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  dict set figures setup_wns_ps [format %.1f [worst_slack -max]]
  dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
  dict set figures hold_wns_ps  [format %.1f [worst_slack -min]]
  foreach corner $corners {
    dict set figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
  }
}

# ----------------------------------------------------------------------------
# Clock latency by level
# ----------------------------------------------------------------------------
# A partition's registers see the top's arrival at its pin plus the mean
# latency of its own tree. The spread of these totals is the skew between
# the levels.
if {[llength $corners]} {
  foreach corner $corners {
    set hub_mean [mean_clock_arrival core_clk $corner]
    dict set figures clock_latency_${corner}_ps [format %.1f $hub_mean]
    set totals [list $hub_mean]
    foreach inst [get_cells * -filter "is_macro == true"] {
      set master [get_property $inst ref_name]
      if {$master ni {ctu_port ctu_sched}} continue
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [get_full_name $inst]/core_clk]]
      regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      set handle [open [string map [list %s $master] $::env(PARTITION_REPORT)]]
      regexp "clock_latency_${corner}_ps\\s+(\\S+)" [read $handle] -> inner
      close $handle
      set pin_arrival [expr {($early + $late) / 2.0}]
      dict set figures clock_pin_${corner}_[get_full_name $inst]_ps [format "%.1f + %.1f = %.1f" $pin_arrival $inner [expr {$pin_arrival + $inner}]]
      lappend totals [expr {$pin_arrival + $inner}]
    }
    dict set figures clock_level_skew_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]}]]
  }
}

dict for {key value} $figures {
  puts $report [format "%-32s %s" $key $value]
  puts [format "$stage: %-32s %s" $key $value]
}
close $report

if {$stage ne "floorplan"} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/$stage.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/$stage.rpt
}
