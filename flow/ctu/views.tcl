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

  # --------------------------------------------------------------------------
  # Supply pin pieces
  # --------------------------------------------------------------------------
  # The top's drop analysis takes the current of each supply pin shape at
  # the shape's centre, so a whole-height M5 strap draws its share of the
  # partition's current through the one or two top-level vias nearest its
  # middle. Each strap is written as abutting pieces, cut halfway between
  # the top's M6 strap pairs, so that every piece holds one M6 strap of
  # each rail and its current enters the top's grid where it does in the
  # layout. An M6 strap across a cut or over a piece's end gets no via.
  # The top's own abstract has no supply pins and is left whole.
  if {$partition in {ctu_port ctu_sched}} {
    source $::env(FLOW_DIR)/ctu/setup.tcl
    source $::env(FLOW_DIR)/ctu/strip.tcl

    # The scheduler's row follows the port's height, taken from the port's
    # abstract as the top's floorplan takes it. No partition is mirrored
    # north to south, so its row alone places its pieces under the grid.
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set height [expr {double([[$block getDieArea] dy]) / $dbu}]
    if {$partition eq "ctu_port"} {
      set bottom [port_bottom]
    } else {
      read_lef $views/ctu_port.lef
      set port_height [expr {double([[[ord::get_db] findMaster ctu_port] getHeight]) / $dbu}]
      set bottom [scheduler_bottom $port_height $height]
    }
    set pairs [lmap pair [m6_strap_pairs $bottom [expr {$bottom + $height}]] {
      lmap edge $pair {expr {$edge - $bottom}}
    }]
    puts [format "views: %s at y %.3f um meets %d M6 strap pairs of the top" $partition $bottom [llength $pairs]]

    set handle [open $views/$partition.lef]
    set lines [split [read $handle] "\n"]
    close $handle

    set supply_pin 0
    set layer ""
    set straps 0
    set pieces 0
    set written {}
    foreach line $lines {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply_pin [expr {$pin in {VDD VSS}}]
      } elseif {[regexp {^\s*(END\s+\S+|OBS)} $line]} {
        set supply_pin 0
      }
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
      if {!($supply_pin && $layer eq "M5" &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2])} {
        lappend written $line
        continue
      }

      set inside {}
      foreach pair $pairs {
        lassign $pair low high
        if {$low >= $y1 - 1e-6 && $high <= $y2 + 1e-6} {
          lappend inside $pair
        }
      }
      if {[llength $inside] == 0} {
        error "views: the $pin strap of $partition at x $x1 um meets no M6 strap pair of the top"
      }
      set cuts [list $y1]
      foreach below [lrange $inside 0 end-1] above [lrange $inside 1 end] {
        lappend cuts [expr {([lindex $below 1] + [lindex $above 0]) / 2.0}]
      }
      lappend cuts $y2
      foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        lappend written [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $low $x2 $high]
      }
      incr straps
      incr pieces [expr {[llength $cuts] - 1}]
    }
    puts "views: $straps M5 supply straps cut into $pieces pieces"

    set handle [open $views/$partition.lef w]
    puts -nonewline $handle [join $written "\n"]
    close $handle
  }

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
