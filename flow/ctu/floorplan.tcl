# ============================================================================
# floorplan.tcl : ctu strip, partitions, hub region, grid and pins
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

source $flow/common/read_views.tcl
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source $flow/ctu/setup.tcl
source $flow/ctu/strip.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Instances of a hardened partition are found by their master, and the
# ports are ordered west to east by their instance names.
set ports {}
set schedulers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    ctu_port  { lappend ports $inst }
    ctu_sched { lappend schedulers $inst }
    default   { error "floorplan: unexpected block [$inst getName] of [$master getName]" }
  }
}
set ports [lmap entry [lsort -dictionary -index 0 [lmap inst $ports {list [$inst getName] $inst}]] {lindex $entry 1}]
if {[llength $ports] != 4 || [llength $schedulers] != 1} {
  error "floorplan: expected 4 ports and 1 scheduler, found [llength $ports] and [llength $schedulers]"
}
set scheduler [lindex $schedulers 0]

set port_master  [[lindex $ports 0] getMaster]
set port_width   [microns [$port_master getWidth]]
set port_height  [microns [$port_master getHeight]]
set sched_width  [microns [[$scheduler getMaster] getWidth]]
set sched_height [microns [[$scheduler getMaster] getHeight]]

# ----------------------------------------------------------------------------
# Hub area
# ----------------------------------------------------------------------------
# Flops are counted at the size of their scan twins.
set hub_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} $name -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}${drive}_${suffix}]
  }
  set hub_area [expr {$hub_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------
# The middle column is as wide as the scheduler. The hub takes what the
# ports' height leaves below the scheduler and its channel.
set middle_width [snap_up $sched_width $placement_grid]
set column_pitch [snap_up [expr {$port_width + $partition_channel}] $placement_grid]
set first_x      [snap_up $edge_channel $placement_grid]
set bottom_y     [port_bottom]

# A mirrored port's PHY pins land on the top's tracks only if its east
# edge lies on the right grid, so ports 2 and 3 move east by less than one
# M5 pitch. The track offset is read off a PHY pin of the port, which
# stands on a track of the same grid.
set track_pitch [microns [[[$db getTech] findLayer $phy_pin_layer] getPitch]]
set track_offset ""
foreach mterm [$port_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $phy_pin_layer} continue
      set track_offset [expr {fmod([microns [expr {([$box xMin] + [$box xMax]) / 2}]], $track_pitch)}]
      break
    }
    if {$track_offset ne ""} break
  }
  if {$track_offset ne ""} break
}
proc mirror_shift {x} {
  upvar port_width width track_pitch pitch track_offset offset
  set excess [expr {fmod($x + $width - 2 * $offset, $pitch)}]
  expr {$excess < 1e-6 ? 0.0 : $pitch - $excess}
}
set east_x [expr {$first_x + 2 * $column_pitch + $middle_width + $partition_channel}]
set east_shift [mirror_shift $east_x]
set east_x [expr {$east_x + $east_shift}]
set port_x [list \
  $first_x \
  [expr {$first_x + $column_pitch}] \
  $east_x \
  [expr {$east_x + $column_pitch}]]
set middle_x [expr {$first_x + 2 * $column_pitch}]

set sched_x    $middle_x
set sched_y    [scheduler_bottom $port_height $sched_height]
set hub_top    [expr {$sched_y - $hub_channel}]

set hub_utilization [expr {$hub_area / ($middle_width * ($hub_top - $bottom_y))}]
if {$hub_utilization > $hub_max_utilization} {
  error [format "floorplan: hub fills %.1f%% of its region" [expr {100.0 * $hub_utilization}]]
}

set top_edge   [expr {max($bottom_y + $port_height, $sched_y + $sched_height)}]
set die_width  [snap_up [expr {[lindex $port_x 3] + $port_width + $edge_channel}] $placement_grid]
set die_height [snap_up [expr {$top_edge + $edge_channel}] [expr {2 * $row_height}]]

puts [format "floorplan: port %.3f x %.3f, scheduler %.3f x %.3f, hub cells %.1f um2" \
  $port_width $port_height $sched_width $sched_height $hub_area]
puts [format "floorplan: mirrored ports moved east by %.3f um onto the %s tracks" $east_shift $phy_pin_layer]
puts [format "floorplan: die %.3f x %.3f um, hub region %.3f x %.3f um at %.1f%%" \
  $die_width $die_height $middle_width [expr {$hub_top - $bottom_y}] [expr {100.0 * $hub_utilization}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------
# Ports 2 and 3 are mirrored about the vertical axis, so that every port's
# inner edge faces the middle column.
foreach inst $ports x $port_x orientation {R0 R0 MY MY} {
  place_macro -macro_name [$inst getName] -location [list $x $bottom_y] -orientation $orientation -exact
}
place_macro -macro_name [$scheduler getName] -location [list $sched_x $sched_y] -orientation R0 -exact

foreach inst [concat $ports $scheduler] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps, power grid and pins
# ----------------------------------------------------------------------------
set macro_keepout $partition_keepout
source $flow/common/tapcells.tcl
source $flow/ctu/power.tcl
source $flow/ctu/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Hub region
# ----------------------------------------------------------------------------
# The top holds nothing but the partitions and u_hub, and synthesis names
# only the hub's registers after it, so every standard cell of the netlist
# is taken as hub logic. Buffers added later belong to no group and may use
# the channels. The group is made after the scan swap, which replaces the
# flops.
set region [odb::dbRegion_create $block hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($middle_x * $dbu)}] [expr {round($bottom_y * $dbu)}] \
  [expr {round(($middle_x + $middle_width) * $dbu)}] [expr {round($hub_top * $dbu)}]
set group [odb::dbGroup_create $region hub]

set hub_cells 0
set named_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  $group addInst $inst
  incr hub_cells
  if {[string first $hub_prefix [$inst getName]] == 0} {
    incr named_cells
  }
}
puts "floorplan: $hub_cells cells held in the hub region, $named_cells of them named $hub_prefix"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set stage floorplan
source $flow/ctu/reports.tcl
write_db $build/floorplan.odb
