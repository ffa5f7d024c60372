# ============================================================================
# power.tcl : ctu grid, partition joins and bump pads
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump columns
# ----------------------------------------------------------------------------
# Columns stand every half pitch, centred on the die, and each carries one
# M9 strap. The rails alternate along them.
set die    [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]

set half_pitch   [expr {$bump_pitch / 2.0}]
set columns      [expr {int(floor(($width - 2 * $bump_edge_margin) / $half_pitch))}]
set first_column [expr {($width - $columns * $half_pitch) / 2.0}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

foreach strap [list $strap_m3 $strap_m6 $strap_m7 $strap_m8] {
  lassign $strap layer strap_width spacing pitch
  add_pdn_stripe -grid top -layer $layer -width $strap_width -spacing $spacing -pitch $pitch \
    -offset $strap_offset
}

# One M9 strap runs under every bump column. The offset places the centre
# of the first strap.
set core [$block getCoreArea]
set m9_offset [expr {$first_column - [microns [$core xMin]]}]
add_pdn_stripe -grid top -layer M9 -width $strap_m9_width \
  -spacing [expr {$half_pitch - $strap_m9_width}] -pitch $bump_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Partition joins
# ----------------------------------------------------------------------------
# The partitions' M5 straps are their supply pins. The top's M6 straps
# cross them, and a via stack drops at every crossing.
set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
set partition_masters [lsort -unique $partition_masters]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
  -halo [lrepeat 4 $partition_keepout]
add_pdn_connect -grid partitions -layers {M5 M6}

# The grid does not cut its straps at the partitions, whose own wiring
# fills M1 to M5. Obstructions over them on M3 to M5 keep the M3 straps
# and their via stacks out while the grid is built, and go afterwards, so
# that the router can still reach the partitions' pins.
set tech [$db getTech]
set partition_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($partition_keepout * $dbu)}]
  foreach layer_name {M3 M4 M5} {
    lappend partition_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

pdngen

foreach obstruction $partition_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# The rail of a column is that of the strap the grid built under it. Rows
# of one rail are a pitch apart, and the other rail's sit between them.
set m9 [[$db getTech] findLayer M9]
set strap_rails {}
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      dict set strap_rails [format %.3f [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]] $rail
    }
  }
}

set bumps {}
for {set column 0} {$column <= $columns} {incr column} {
  set x [expr {$first_column + $column * $half_pitch}]
  set key [format %.3f $x]
  if {![dict exists $strap_rails $key]} {
    error "power: no M9 strap under the bump column at $key um"
  }
  set rail [dict get $strap_rails $key]
  set y [expr {$rail eq "VDD" ? $bump_first_row : $bump_first_row + $half_pitch}]
  for {} {$y <= $height - $bump_pad} {set y [expr {$y + $bump_pitch}]} {
    lappend bumps [list $rail $x $y]
  }
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# The pads are not drawn, because an M9 shape wider than the 4 um strap
# breaks the maximum width rule (M9.W.5). A bump's feed point lies on the
# strap under its centre.
set feed_file [open $build/bumps.txt w]
puts $feed_file "# rail layer x_um y_um, one package pad of $bump_pad um a side at each"
foreach bump $bumps {
  lassign $bump rail x y
  puts $feed_file [format "%s M9 %.3f %.3f" $rail $x $y]
}
close $feed_file

# Sign-off reads the same points as its supply sources, one line a rail.
set sources_path $::env(POWER_SOURCES)
set sources_file [open $sources_path w]
puts $sources_file "# [string repeat = 76]"
puts $sources_file "# [file tail $sources_path] : bump feed points of the top grid"
puts $sources_file "# [string repeat = 76]"
puts $sources_file "# Written by flow/ctu/power.tcl from the floorplan; do not edit by hand."
puts $sources_file {[power]}
foreach rail {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_rail x y
    if {$bump_rail eq $rail} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources_file "sources.$rail = \[[join $points {, }]\]"
}
close $sources_file
puts "power: [llength $bumps] bumps written to $build/bumps.txt and $sources_path"
