# ============================================================================
# pin_strips.tcl : M5 blockages over macro pin edges
# ============================================================================

# A via dropped from M5 onto a queue macro pin brings its M4 cover within
# 0.024 um of the macro's own supply rails. While the router runs, M5 is
# therefore blocked over the pin edge of every macro, so that the pins are
# reached on M4 from the channel. The blockages are removed before the
# database is written.
proc add_pin_strips {width} {
  set block  [ord::get_db_block]
  set layer  [[[ord::get_db] getTech] findLayer M5]
  set strip  [expr {round($width * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 {
        set low_x  [$box xMin]
        set high_x [expr {[$box xMin] + $strip}]
      }
      MY {
        set low_x  [expr {[$box xMax] - $strip}]
        set high_x [$box xMax]
      }
      default {
        error "pin strips: [$inst getName] is placed [$inst getOrient], only R0 and MY are known"
      }
    }
    lappend blockages [odb::dbObstruction_create $block $layer $low_x [$box yMin] $high_x [$box yMax]]
  }
  return $blockages
}

proc remove_pin_strips {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
