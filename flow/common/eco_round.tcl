# ============================================================================
# eco_round.tcl : hold and slew repair on routed wires
# ============================================================================

# The round works on extracted wires. Unchanged cells are locked while the
# new and resized ones are legalized, and every net whose pins changed or
# moved loses its wires, so that the router takes it up again.
#
# The SDC holds scan_en and test_mode constant, and a constant net shows no
# slew, so the scan enable tree would pass unseen. The two are freed while
# slew and capacitance are counted and repaired, and the SDC is read again
# for hold.
proc free_scan_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc restore_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc eco_misses {} {
  set hold [worst_slack -min]
  free_scan_controls
  set slew     [sta::max_slew_violation_count]
  set capacity [sta::max_capacitance_violation_count]
  restore_constraints
  list $hold $slew $capacity
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

# A level may add edits of its own through eco_wanted and eco_edits.
lassign [eco_misses] hold_before slew_before capacity_before
puts [format "eco: before, hold %.1f ps, %d slew and %d capacitance misses" $hold_before $slew_before $capacity_before]
set edits_wanted [expr {[llength [info procs eco_wanted]] ? [eco_wanted] : 0}]

if {$hold_before < 0 || $slew_before > 0 || $capacity_before > 0 || $edits_wanted} {
  set before_pins [net_pins $block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  set pin_strips {}
  if {[info exists macro_pin_strip]} {
    set pin_strips [add_pin_strips $macro_pin_strip]
  }
  global_route -start_incremental

  if {$edits_wanted} {
    eco_edits
  }
  free_scan_controls
  repair_design
  restore_constraints
  repair_hold -hold_margin 0
  if {[info exists window_ports]} {
    source $flow/common/port_windows.tcl
  }

  # Only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set after_pins [net_pins $block]
  set touched 0
  dict for {name key} $after_pins {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $key} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets rerouted"

  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer    [lindex [split $route_signal_layers -] 1] \
    -output_drc $build/eco_drc.rpt \
    -verbose 1
  remove_pin_strips $pin_strips

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
