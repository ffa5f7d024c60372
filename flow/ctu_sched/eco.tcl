# ============================================================================
# eco.tcl : ctu_sched spare cells for metal ECOs
# ============================================================================

# One cluster in the middle of the core, where the release engine sits
# between the four port interfaces.
set spare_mix {NAND2x1 8 NOR2x1 6 INVx1 6 XOR2x1 4 AOI22x1 4 BUFx2 2}

set core [$block getCoreArea]
set spare_sites [list [list \
  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]]

source $flow/common/spares.tcl
