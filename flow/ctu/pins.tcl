# ============================================================================
# pins.tcl : ctu pin plan on the south, north and west edges
# ============================================================================

proc track_pitch {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  microns [$layer getPitch]
}

# First vertical track of a layer, from the platform's track grid.
proc track_origin {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  microns [lindex [$grid getGridX] 0]
}

# Stretches {low high} of an edge, in um along it, where a supply strap of
# the layer meets the die edge, widened by the layer's pitch.
proc strap_stretches {layer_name direction} {
  set block [ord::get_db_block]
  set pitch [track_pitch $layer_name]
  set stretches {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        if {$direction eq "x"} {
          lappend stretches [list [expr {[microns [$wire xMin]] - $pitch}] [expr {[microns [$wire xMax]] + $pitch}]]
        } else {
          lappend stretches [list [expr {[microns [$wire yMin]] - $pitch}] [expr {[microns [$wire yMax]] + $pitch}]]
        }
      }
    }
  }
  return $stretches
}

set die    [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]

# ----------------------------------------------------------------------------
# South edge: PHY pins under their ports
# ----------------------------------------------------------------------------
# Each PHY pin stands beneath its port at the offset that its port pin has
# in the port's own frame, on the nearest track. Every port then shows its
# lanes from west to east with one bit order, as the PHY row has them. The
# mirrored ports hold their pins in reverse, so their wires run along the
# edge, in the south channel and over the port on M6 and M7.
set phy_pitch  [track_pitch $phy_pin_layer]
set phy_origin [track_origin $phy_pin_layer]
set phy_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^phy[0-9]+_} $name]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "pins: $name reaches no partition pin"
  }
  set frame_box [[$target getMTerm] getBBox]
  set offset [expr {([microns [$frame_box xMin]] + [microns [$frame_box xMax]]) / 2.0}]
  set goal [expr {[microns [[[$target getInst] getBBox] xMin]] + $offset}]
  set x [expr {$phy_origin + round(($goal - $phy_origin) / $phy_pitch) * $phy_pitch}]
  place_pin -pin_name $name -layer $phy_pin_layer -location [list $x 0] \
    -pin_size [list [expr {$phy_pitch / 2.0}] $pin_depth] -force_to_die_boundary
  incr phy_pins
}
puts "pins: $phy_pins PHY pins on the south edge"

# ----------------------------------------------------------------------------
# North edge: fabric lanes and domain enables
# ----------------------------------------------------------------------------
# Lanes 0 and 1, the enables, then lanes 2 and 3, west to east, over the
# scheduler and inside the middle third. Pins alternate between the two
# layers, each on its own free tracks.
set lanes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^fab_\w+_data\[([0-9]+)\]$} $name -> bit]} {
    dict lappend lanes [expr {$bit / 128}] [list $bit $name]
  } elseif {[regexp {^fab_\w+\[([0-9]+)\]$} $name -> lane]} {
    dict lappend lanes $lane [list -1 $name]
  } elseif {[string match dom_en* $name]} {
    dict lappend lanes enable [list 0 $name]
  }
}
set north_order {}
foreach key {0 1 enable 2 3} {
  foreach entry [lsort -index 0 -integer [lsort -index 1 -dictionary [dict get $lanes $key]]] {
    lappend north_order [lindex $entry 1]
  }
}

set sched_box [$scheduler getBBox]
set north_low  [expr {max($width / 3.0, [microns [$sched_box xMin]])}]
set north_high [expr {min(2.0 * $width / 3.0, [microns [$sched_box xMax]])}]

set free_tracks {}
foreach layer_name $fabric_pin_layers {
  set pitch [track_pitch $layer_name]
  set origin [track_origin $layer_name]
  set blocked [strap_stretches $layer_name x]
  set tracks {}
  for {set x [expr {$origin + ceil(($north_low - $origin) / $pitch) * $pitch}]} {$x <= $north_high} {set x [expr {$x + $pitch}]} {
    set open 1
    foreach stretch $blocked {
      if {$x >= [lindex $stretch 0] && $x <= [lindex $stretch 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend tracks $x
    }
  }
  lappend free_tracks $tracks
}

set layer_count [llength $fabric_pin_layers]
set per_layer [expr {int(ceil(double([llength $north_order]) / $layer_count))}]
foreach tracks $free_tracks {
  if {[llength $tracks] < $per_layer} {
    error "pins: $per_layer fabric pins a layer, only [llength $tracks] free tracks"
  }
}

set index 0
foreach name $north_order {
  set slot  [expr {$index / $layer_count}]
  set which [expr {$index % $layer_count}]
  set tracks [lindex $free_tracks $which]
  set x [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $per_layer)}]]
  set layer_name [lindex $fabric_pin_layers $which]
  place_pin -pin_name $name -layer $layer_name -location [list $x $height] \
    -pin_size [list [expr {[track_pitch $layer_name] / 2.0}] $pin_depth] -force_to_die_boundary
  incr index
}
puts [format "pins: %d fabric pins on the north edge from %.3f to %.3f um" $index $north_low $north_high]

# ----------------------------------------------------------------------------
# West edge: APB, interrupt, clocks, resets and test
# ----------------------------------------------------------------------------
# The pin placer does not see the straps, so the stretches of the edge that
# horizontal straps reach are closed to it.
set side_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]]} continue
  lappend side_pins [$bterm getName]
}

set excludes {}
foreach layer_name $side_pin_layers {
  foreach stretch [strap_stretches $layer_name y] {
    lappend excludes -exclude [format "left:%.3f-%.3f" {*}$stretch]
  }
}
foreach edge {top bottom right} {
  lappend excludes -exclude "$edge:*"
}

set_io_pin_constraint -pin_names $side_pins -region left:*
place_pins \
  -hor_layers $side_pin_layers \
  -ver_layers $fabric_pin_layers \
  -corner_avoidance 2 \
  -min_distance 0.128 \
  {*}$excludes
puts "pins: [llength $side_pins] pins on the west edge"
