# ============================================================================
# strip.tcl : partition rows and M6 strap pairs of the strip
# ============================================================================

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# ----------------------------------------------------------------------------
# Partition rows
# ----------------------------------------------------------------------------
# The ports stand on the south channel. The scheduler's north edge is level
# with the ports', and the hub fills the height below it.
proc port_bottom {} {
  global edge_channel placement_grid
  snap_up $edge_channel $placement_grid
}

proc scheduler_bottom {port_height sched_height} {
  global placement_grid
  snap_up [expr {[port_bottom] + $port_height - $sched_height}] $placement_grid
}

# ----------------------------------------------------------------------------
# M6 strap pairs
# ----------------------------------------------------------------------------
# The grid draws one M6 strap of each rail side by side in every pitch,
# the first centred at the offset above the core's south edge. Each pair
# is returned as its lower and upper edge in um, for the pairs that lie
# whole between the two heights.
proc m6_strap_pairs {low high} {
  global strap_m6 strap_offset core_margin
  lassign $strap_m6 layer width spacing pitch
  set pairs {}
  set bottom [expr {$core_margin + $strap_offset - $width / 2.0}]
  for {} {$bottom + 2 * $width + $spacing <= $high + 1e-9} {set bottom [expr {$bottom + $pitch}]} {
    if {$bottom >= $low - 1e-9} {
      lappend pairs [list $bottom [expr {$bottom + 2 * $width + $spacing}]]
    }
  }
  return $pairs
}
