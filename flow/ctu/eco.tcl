# ============================================================================
# eco.tcl : ctu spare cells for metal ECOs
# ============================================================================

# One cluster in the middle of the hub region, between the register file
# and the APB slave.
set spare_mix {NAND2x1 8 NOR2x1 6 INVx1 6 XOR2x1 4 AOI22x1 4 BUFx2 2}

set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set spare_sites [list [list \
  [expr {([$hub_box xMin] + [$hub_box xMax]) / 2.0 / $dbu}] \
  [expr {([$hub_box yMin] + [$hub_box yMax]) / 2.0 / $dbu}]]]

source $flow/common/spares.tcl
