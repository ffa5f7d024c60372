# ============================================================================
# eco.tcl : ctu_port spare cells and routed repair round
# ============================================================================

if {$eco_step eq "spares"} {

  # --------------------------------------------------------------------------
  # Spare cells
  # --------------------------------------------------------------------------
  # One cluster per bank, in the channel between the two macros of the pair,
  # beside the MBIST data generator.
  set spare_mix {NAND2x1 8 NOR2x1 6 INVx1 6 XOR2x1 4 AOI22x1 4 BUFx2 2}

  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set macro_boxes [lsort -integer -index 0 $macro_boxes]

  set spare_sites {}
  foreach {west east} $macro_boxes {
    set x [expr {([lindex $west 2] + [lindex $east 0]) / 2.0 / $dbu}]
    set y [expr {([lindex $west 1] + [lindex $west 3]) / 2.0 / $dbu}]
    lappend spare_sites [list $x $y]
  }

  source $flow/common/spares.tcl

} else {

  # --------------------------------------------------------------------------
  # Routed round
  # --------------------------------------------------------------------------
  source $flow/common/eco_round.tcl

}
