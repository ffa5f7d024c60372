# ============================================================================
# place.tcl : ctu port buffers, global placement, scan, legalization
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/floorplan.odb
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
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer at the top. Sign-off wants a
# buffer between every pin and the logic behind it, and a partition's
# inverter does not count as one, so the output pins wired straight to a
# partition pin keep theirs too. test_mode and scan_en are held by case
# analysis, which keeps buffering and repair off their nets, so both are
# freed until the electrical repair is done. Their nets reach every
# partition.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# A die input wired to a port pin arrives ahead of the port's mean clock
# by the spread of the top's tree, so its buffer is a hold buffer, which
# repair keeps. The port's minimum budgets count its delay. The fabric
# inputs keep a plain buffer, which setup repair sizes, because their
# setup budget has no room for a second hold buffer ahead of the
# scheduler's own. A die input whose wire runs further than the reach
# from its port pin keeps the plain buffer too (the PHY inputs across a
# mirrored port, the port chains' scan inputs on the west edge): the hold
# buffer drives no such wire, and repair put a second buffer behind it on
# most, while the wire's own delay takes part of the hold buffer's place.
set die_inputs 0
set crossing_inputs {}
set hold_master [$db findMaster $die_hold_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ne $port_buffer} continue
  set loads [[[$buffer findITerm Y] getNet] getITerms]
  if {[llength $loads] != 2} continue
  foreach load $loads {
    if {[[[$load getInst] getMaster] getName] ni $die_hold_partitions} continue
    set pin_box  [[lindex [$bterm getBPins] 0] getBBox]
    set port_box [$load getBBox]
    set run [expr {abs([$pin_box xCenter] - [$port_box xCenter]) / double($dbu)}]
    if {$run > $die_hold_reach} {
      lappend crossing_inputs [list [$bterm getName] [$pin_box xCenter] [$pin_box yCenter]]
      continue
    }
    $buffer swapMaster $hold_master
    $buffer setDoNotTouch 1
    incr die_inputs
  }
}
puts "place: $die_inputs die inputs wired to a port pin through $die_hold_buffer"
puts "place: [llength $crossing_inputs] die inputs beyond $die_hold_reach um of their port pin through $port_buffer"

# A die output wired to a port pin leaves the port ahead of the top's
# reference by the same spread, so its buffer is a hold buffer too, which
# takes one hold buffer off each such pin. The PHY budget leaves these
# paths room for its delay at SS, and the fabric and scan budgets do not.
# A PHY output whose wire runs across its mirrored port keeps the plain
# buffer, because the crossing spends that room. Hold repair still pads
# such an output if it misses.
set die_outputs 0
set crossing_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set held 0
  foreach pattern $die_hold_outputs {
    if {[string match $pattern [$bterm getName]]} {
      set held 1
    }
  }
  if {!$held} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ne $port_buffer} continue
  set drivers [[[$buffer findITerm A] getNet] getITerms]
  if {[llength $drivers] != 2} continue
  foreach driver $drivers {
    if {[[[$driver getInst] getMaster] getName] ni $die_hold_partitions} continue
    set pin_box  [[lindex [$bterm getBPins] 0] getBBox]
    set port_box [$driver getBBox]
    set run [expr {abs([$pin_box xCenter] - [$port_box xCenter]) / double($dbu)}]
    if {$run > $die_hold_reach} {
      lappend crossing_outputs [list [$bterm getName] [$port_box xCenter] [$port_box yCenter]]
      continue
    }
    $buffer swapMaster $hold_master
    $buffer setDoNotTouch 1
    incr die_outputs
  }
}
puts "place: $die_outputs die outputs wired to a port pin through $die_hold_buffer"
puts "place: [llength $crossing_outputs] die outputs beyond $die_hold_reach um of their port pin through $port_buffer"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The density follows the hub's fill of its region, so that the hub logic
# spreads evenly over it.
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set hub_area [expr {[microns [$hub_box getDX]] * [microns [$hub_box getDY]]}]
set hub_cell_area 0.0
foreach inst [[$block findGroup hub] getInsts] {
  set master [$inst getMaster]
  set hub_cell_area [expr {$hub_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set density [expr {min(0.85, $hub_cell_area / $hub_area + $density_margin)}]
puts [format "place: hub cells fill %.1f%% of their region, density %.3f" [expr {100.0 * $hub_cell_area / $hub_area}] $density]

global_placement -timing_driven -routability_driven -density $density

# The buffer of a long wire drives the wire: a die input's stands
# at its die pin, and a die output's at its port pin. Elsewhere on the
# wire it leaves a long piece to the hold buffer or to the port's own
# driver, and repair adds a second buffer there. Legalization moves each
# into the channel beside its pin. The placer's timing mode may have
# replaced the buffer, so it is found again from its die pin.
set core [$block getCoreArea]
foreach entry [concat $crossing_inputs $crossing_outputs] {
  lassign $entry pin x y
  set buffer ""
  foreach iterm [[[$block findBTerm $pin] getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  if {$buffer eq "" || [[$buffer getMaster] getType] ne "CORE"} {
    error "place: die pin $pin has no buffer after global placement"
  }
  set master [$buffer getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains and spares
# ----------------------------------------------------------------------------
source $flow/ctu/scan.tcl
source $flow/ctu/eco.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
# Repair builds the scan_en tree and buffers the long wires between the
# partitions in the channels.
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC_FILE)

# Repeaters that repair puts over a partition are legalized into a channel,
# up to 110 um away, which can undo the repair. A second round on the
# legal placement mends what the first move broke.
repair_timing -setup
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/check_placement.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set stage placed
source $flow/ctu/reports.tcl
write_db  $build/placed.odb
write_def $build/placed.def
