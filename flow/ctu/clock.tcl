# ============================================================================
# clock.tcl : ctu clock trunk, trees, port budgets and repair
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/placed.odb
set ::typical_corner 1
source $flow/ctu/corners.tcl
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source $flow/ctu/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc place_clock_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ----------------------------------------------------------------------------
# Root buffer in the hub region
# ----------------------------------------------------------------------------
# The root stands at the top of the hub region, midway along the strip,
# under the scheduler's clock pin and at the height of the ports' pins.
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set root_x [expr {([microns [$hub_box xMin]] + [microns [$hub_box xMax]]) / 2.0}]
set root_y [expr {[microns [$hub_box yMax]] - $clock_root_inset}]

set clock_net [[$block findBTerm core_clk] getNet]
set root_net  [odb::dbNet_create $block clock_root]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}

set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_root_buffer]
[$root findITerm Y] connect $root_net
place_clock_cell $root $root_x $root_y

# ----------------------------------------------------------------------------
# Trunk from the west pin
# ----------------------------------------------------------------------------
# No cell can stand over a partition, so the trunk gets one repeater in
# the channel west of each partition that it crosses, at the height of the
# pin. Net names differ from the instance names, which a SPEF name map
# would confuse.
set pin_box [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_y [microns [expr {([[$pin_box getBBox] yMin] + [[$pin_box getBBox] yMax]) / 2}]]

set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] > $pin_y || [microns [$box yMax]] < $pin_y} continue
  if {[microns [$box xMin]] > $root_x} continue
  lappend edges [list [microns [$box xMin]] [microns [$box xMax]]]
}
set channel_x {}
set previous_edge [microns [[$block getCoreArea] xMin]]
foreach edge [lsort -real -index 0 $edges] {
  lappend channel_x [expr {($previous_edge + [lindex $edge 0]) / 2.0}]
  set previous_edge [lindex $edge 1]
}

set trunk_net $clock_net
set stage 0
foreach x $channel_x {
  set repeater [odb::dbInst_create $block [$db findMaster $clock_trunk_buffer] clock_trunk_$stage]
  [$repeater findITerm A] connect $trunk_net
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$stage]
  [$repeater findITerm Y] connect $trunk_net
  place_clock_cell $repeater $x $pin_y
  set_dont_touch [get_cells clock_trunk_$stage]
  incr stage
}
[$root findITerm A] connect $trunk_net
set_dont_touch [get_cells clock_root_buffer]
puts [format "clock: trunk of %d repeaters at y %.2f, root at %.2f %.2f" $stage $pin_y $root_x $root_y]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The trees run on M5 and
# above, at about 19. The partitions' clock pins are sinks with the
# insertion delay of their views, so the tree balances each partition's
# registers, not its pin, against the hub's.
set_wire_rc -clock -layer $clock_wire_layer

set apb_net [[$block findBTerm apb_pclk] getNet]
clock_tree_synthesis \
  -clk_nets [list [$root_net getName] [$apb_net getName]] \
  -root_buf $clock_root_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  {*}$::env(CTS_TOOL_ARGS)

# ----------------------------------------------------------------------------
# Partition balance
# ----------------------------------------------------------------------------
# The tree builder balances a partition's latest register, from its view,
# against the hub's registers. Paths between the levels see the partition's
# mean latency, so each partition pin is delayed by buffers until its
# arrival plus that mean comes closest to the hub's mean arrival at the
# slow corner. The means come from the partitions' own reports.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no arrival of core_clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc partition_latency {master} {
  set handle [open [string map [list %s $master] $::env(PARTITION_REPORT)]]
  set text [read $handle]
  close $handle
  if {![regexp {clock_latency_slow_ps\s+([-0-9.]+)} $text -> latency]} {
    return 0.0
  }
  return $latency
}

# At each step every delay buffer is tried in turn and the one that brings
# the total closest to the hub's mean is kept. The pin stays as it is once
# none of them brings it closer.
proc partition_total {pin inner} {
  estimate_parasitics -placement
  expr {[clock_arrival $pin] + $inner}
}

proc take_out {block buffer} {
  set inst [$block findInst [get_full_name $buffer]]
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hub_mean [mean_clock_arrival core_clk slow]

set balance_file [open $build/clock_balance.rpt w]
puts $balance_file [format "%-10s %10s %10s %10s %10s %10s  %s" \
  instance pin_ps inner_ps before_ps after_ps hub_ps buffers]
foreach inst [get_cells * -filter "is_macro == true"] {
  set master [get_property $inst ref_name]
  if {$master ni {ctu_port ctu_sched}} continue
  set name  [get_full_name $inst]
  set pin   [get_pins $name/core_clk]
  set inner [partition_latency $master]
  set total [partition_total $pin $inner]
  set before $total
  set added {}
  while {[llength $added] < $clock_delay_limit && $total < $hub_mean} {
    set best ""
    set best_error [expr {abs($hub_mean - $total)}]
    foreach cell $clock_delay_buffers {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name clock_delay_$name -net_name clock_delay_net_$name]
      set error [expr {abs($hub_mean - [partition_total $pin $inner])}]
      take_out $block $buffer
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} break
    set buffer [insert_buffer -buffer_cell $best -load_pins $pin \
      -buffer_name clock_delay_$name -net_name clock_delay_net_$name]
    set_dont_touch $buffer
    lappend added [string map {_ASAP7_75t_R ""} $best]
    set total [partition_total $pin $inner]
  }
  puts $balance_file [format "%-10s %10.1f %10.1f %10.1f %10.1f %10.1f  %s" \
    $name [clock_arrival $pin] $inner $before $total $hub_mean [join $added ,]]
}
close $balance_file
detailed_placement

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
repair_hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose -report_file_name $build/check_cts.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set stage cts
source $flow/ctu/reports.tcl
write_db  $build/cts.odb
write_def $build/cts.def
