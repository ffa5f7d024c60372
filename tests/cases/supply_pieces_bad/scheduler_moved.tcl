# ============================================================================
# scheduler_moved.tcl : scheduler 2.4 um north of its row
# ============================================================================

# Its abstract was cut for its own row, so every VSS strap of the top's M6
# pairs now lies across a cut of the scheduler's VSS pieces.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctu_sched"} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + round(2.4 * $dbu)}]
}
