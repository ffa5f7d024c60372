# ============================================================================
# views.tcl : partition abstract LEF or one corner's timing view
# ============================================================================

set partition $::env(PARTITION)
set views     $::env(VIEWS_DIR)

read_db $::env(PARTITION_DB)

if {$::env(VIEW) eq "lef"} {

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  # Every layer that the partition uses is blocked over its whole outline.
  # Shapes grown from a routed partition cover its own pins, and the top's
  # router then shorts to them.
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef

  # The top's drop analysis takes the current of each supply pin shape at
  # the shape's centre, so a whole-height M5 strap draws its share of the
  # partition's current through the one or two top-level vias nearest its
  # middle. Each strap is written as abutting pieces cut at every multiple
  # of 5.4 um from the partition's origin, so that the current enters the
  # top's grid along the strap, as it does in the layout. The top keeps its
  # M6 straps clear of these cuts, since a strap across a cut gets no via.
  set supply_piece 5.4
  set handle [open $views/$partition.lef]
  set lines [split [read $handle] "\n"]
  close $handle

  set supply_pin 0
  set layer ""
  set pieces {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply_pin [expr {$pin in {VDD VSS}}]
    } elseif {[regexp {^\s*(END\s+\S+|OBS)} $line]} {
      set supply_pin 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$supply_pin && $layer eq "M5" &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] &&
        $y2 - $y1 > 2 * $supply_piece} {
      set cuts [list $y1]
      for {set cut [expr {ceil($y1 / $supply_piece + 0.5) * $supply_piece}]} \
          {$cut < $y2 - $supply_piece / 2} {set cut [expr {$cut + $supply_piece}]} {
        lappend cuts $cut
      }
      lappend cuts $y2
      foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        lappend pieces [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $low $x2 $high]
      }
      continue
    }
    lappend pieces $line
  }

  set handle [open $views/$partition.lef w]
  puts -nonewline $handle [join $pieces "\n"]
  close $handle

} else {

  # --------------------------------------------------------------------------
  # Timing view of one corner
  # --------------------------------------------------------------------------
  # One corner a session, because with several loaded every view would get
  # the slow corner's clock-to-output.
  set corner $::env(CORNER)
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }

  # The SDC is the partition's own without set_driving_cell, which would
  # otherwise be counted into every arc of the view.
  # A partition with its own tree is timed with propagated clocks, so that
  # the view carries the tree's insertion delay for the top to balance.
  set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
  if {$clock_tree} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }

  if {$::env(PARTITION_SPEF) ne ""} {
    read_spef $::env(PARTITION_SPEF)
  } else {
    estimate_parasitics -placement
  }

  write_timing_model -library_name ${partition}_$corner -cell_name $partition \
    $views/${partition}_$corner.lib
}
