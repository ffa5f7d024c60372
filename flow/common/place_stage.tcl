# ============================================================================
# place_stage.tcl : global placement, scan stitch, detailed placement
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/floorplan.odb
source $flow/common/read_views.tcl
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source $flow/$level/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $routing_layers -clock $routing_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The target density is the cells' share of the free rows plus a margin, so
# the logic spreads evenly over the rows without crowding the macro channels.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set placeable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set placeable_area [expr {$placeable_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set density [expr {min(0.85, $placeable_area / $row_area + $density_margin)}]
puts [format "place: cells fill %.1f%% of the rows, density %.3f" [expr {100.0 * $placeable_area / $row_area}] $density]

# Every input enters through a buffer of its own, so that no port meets
# logic directly. Setup repair can fold such a buffer into the logic
# behind it, so the net between the pin and its buffer is held.
buffer_ports -inputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 1
      && [[[lindex [$net getITerms] 0] getInst] getMaster] ne "NULL"
      && [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# Die inputs enter through a hold buffer, which repair keeps.
if {[info exists die_input_ports]} {
  set hold_master [$db findMaster $die_input_buffer]
  foreach port [get_ports $die_input_ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    # An input that the logic does not read has no buffer
    if {[llength [$net getITerms]] == 0} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    $buffer swapMaster $hold_master
    $buffer setDoNotTouch 1
  }
}

global_placement -timing_driven -routability_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains and spares
# ----------------------------------------------------------------------------
source $flow/common/scan_stitch.tcl
set eco_step spares
source $flow/$level/eco.tcl

if {[info exists macro_tie_group]} {
  source $flow/common/macro_ties.tcl
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
# Repair builds the scan_en tree, since its thousands of loads break the
# capacitance limit of any single driver.
estimate_parasitics -placement
repair_design

# Outputs leave with only 20% of the cycle, so the registers behind them
# are sized here rather than after the tree.
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set stage placed
source $flow/common/reports.tcl
write_db  $build/placed.odb
write_def $build/placed.def

# ----------------------------------------------------------------------------
# Settings for the floorplan check
# ----------------------------------------------------------------------------
if {![info exists macro_master]} {
  set macro_master  ""
  set macro_keepout 0
}
set lefs [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {format {"%s"} $lef}]

set settings [open $build/settings.json w]
puts $settings [format {{
  "level": "%s",
  "target_utilization": %s,
  "utilization_band": 0.03,
  "macro_master": "%s",
  "macro_keepout": %s,
  "routing_layers": "%s",
  "scan_chain_count": %s,
  "lefs": [%s]
}} $level $target_utilization $macro_master $macro_keepout $routing_layers $scan_chain_count [join $lefs ", "]]
close $settings

source $flow/common/checks.tcl
