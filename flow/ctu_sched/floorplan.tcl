# ============================================================================
# floorplan.tcl : ctu_sched pin plan
# ============================================================================

# ----------------------------------------------------------------------------
# Buses by port
# ----------------------------------------------------------------------------
# Port P of a port_* bus is the slice [P*W +: W], with W a quarter of the
# bus. Port 1 enters from the west, port 2 from the east, ports 0 and 3
# from the south beside the hub.
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  }
}

set port_pins [dict create 0 {} 1 {} 2 {} 3 {}]
set lane_pins [dict create 0 {} 1 {} 2 {} 3 {}]
set enable_pins {}
set hub_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(port_\w+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend port_pins [expr {$bit / ([dict get $widths $bus] / 4)}] $name
  } elseif {[regexp {^port_\w+$} $name]} {
    error "floorplan: $name is no per-port bus"
  } elseif {[regexp {^fab_(in|out)_(valid|ready)\[([0-9]+)\]$} $name -> side kind lane]} {
    dict lappend lane_pins $lane $name
  } elseif {[regexp {^fab_(in|out)_data\[([0-9]+)\]$} $name -> side bit]} {
    dict lappend lane_pins [expr {$bit / 128}] $name
  } elseif {[string match dom_en* $name]} {
    lappend enable_pins $name
  } else {
    lappend hub_pins $name
  }
}

# ----------------------------------------------------------------------------
# North edge: fabric lanes
# ----------------------------------------------------------------------------
# Lanes 0 and 1 take the west half and lanes 2 and 3 the east half, with the
# domain enables between them. Straps break the edge into short stretches,
# so bits are not held in order inside a lane.
set enable_span 3.0
set half        [expr {$die_width / 2.0}]
set lane_span   [expr {($half - $enable_span) / 2.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set begin [expr {$lane < 2 ? $lane * $lane_span : $half + $enable_span + ($lane - 2) * $lane_span}]
  set end   [expr {$begin + $lane_span}]
  set names [lsort -dictionary [dict get $lane_pins $lane]]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" [expr {$begin + 0.5}] [expr {$end - 0.5}]]
}
set_io_pin_constraint -pin_names [lsort -dictionary $enable_pins] \
  -region [format "top:%.3f-%.3f" [expr {$half - $enable_span}] [expr {$half + $enable_span}]]

# ----------------------------------------------------------------------------
# Side edges: ports 1 and 2
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [dict get $port_pins 1] -region left:*
set_io_pin_constraint -pin_names [dict get $port_pins 2] -region right:*

# ----------------------------------------------------------------------------
# South edge: port 0, hub, port 3
# ----------------------------------------------------------------------------
set fifth [expr {$die_width / 5.0}]
set_io_pin_constraint -pin_names [dict get $port_pins 0] -region [format "bottom:0.5-%.3f" [expr {2 * $fifth}]]
set_io_pin_constraint -pin_names $hub_pins               -region [format "bottom:%.3f-%.3f" [expr {2 * $fifth}] [expr {3 * $fifth}]]
set_io_pin_constraint -pin_names [dict get $port_pins 3] -region [format "bottom:%.3f-%.3f" [expr {3 * $fifth}] [expr {$die_width - 0.5}]]
