# ============================================================================
# floorplan_stage.tcl : netlist to floorplan, grid and scan flops
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

source $flow/common/read_views.tcl
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source $flow/$level/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them
# below. Taps are estimated at one per 25 um of row plus two end caps.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} $name -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}${drive}_${suffix}]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set row_height 0.27
set site_width 0.054

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# The height is fixed by the strip. The width follows from the area at the
# target utilization, iterated once for the taps.
set core_width 50.0
for {set pass 0} {$pass < 3} {incr pass} {
  set rows       [expr {round($core_height / $row_height)}]
  set taps       [expr {$rows * (ceil($core_width / 25.0) + 2)}]
  set tap_area   [expr {$taps * [master_area $tap_master]}]
  set core_area  [expr {($cell_area + $tap_area + $macro_area) / $target_utilization}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}

# A level whose macros set a least width keeps it, below the target.
if {[info exists min_core_width] && $core_width < $min_core_width} {
  puts [format "floorplan: %.3f um is below the macro plan, widened to %.3f um" $core_width $min_core_width]
  set core_width [expr {ceil($min_core_width / $site_width) * $site_width}]
}

# Since RTL freeze the outline is the specification's, so a level that
# fixes its core width keeps it and takes the utilization that follows.
if {[info exists fixed_core_width]} {
  puts [format "floorplan: area gives %.3f um, the fixed outline %.3f um (%.1f%% of the core)" \
    $core_width $fixed_core_width [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($fixed_core_width * $core_height)}]]
  set core_width $fixed_core_width
}

# A level may set its own margin at the west and east edges, where no
# supply rail ends.
if {![info exists core_margin_x]} {
  set core_margin_x $core_margin
}
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin_x + $core_width}]
set core_top   [expr {$core_margin + $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin $core_right $core_top] \
  -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros, pins and blockages
# ----------------------------------------------------------------------------
source $flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
source $flow/common/tapcells.tcl
source $flow/common/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The pin placer does not see the straps, so every stretch of edge that a
# strap reaches is closed to pins, with 0.1 um to spare.
set excludes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M3 M4 M5}} continue
      set low_x  [expr {double([$wire xMin]) / $dbu - 0.1}]
      set high_x [expr {double([$wire xMax]) / $dbu + 0.1}]
      set low_y  [expr {double([$wire yMin]) / $dbu - 0.1}]
      set high_y [expr {double([$wire yMax]) / $dbu + 0.1}]
      if {[[$wire getTechLayer] getDirection] eq "VERTICAL"} {
        foreach edge {top bottom} {
          lappend excludes [format "%s:%.3f-%.3f" $edge $low_x $high_x]
        }
      } else {
        foreach edge {left right} {
          lappend excludes [format "%s:%.3f-%.3f" $edge $low_y $high_y]
        }
      }
    }
  }
}

place_pins \
  -hor_layers $pin_layers_horizontal \
  -ver_layers $pin_layers_vertical \
  -corner_avoidance 2 \
  -min_distance 0.096 \
  {*}[concat {*}[lmap region [lsort -unique $excludes] {list -exclude $region}]]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set stage floorplan
source $flow/common/reports.tcl
write_db $build/floorplan.odb

source $flow/common/checks.tcl
