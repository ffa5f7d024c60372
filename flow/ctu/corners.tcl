# ============================================================================
# corners.tcl : ctu slow and fast corner views
# ============================================================================

# From the clock tree on, hold is repaired at the fast corner too, and in
# the clock tree stage at the typical corner as well: the top's tree and
# the partitions' trees scale apart between the corners, so the top can
# miss hold at TT alone, with both others met. The later stages repair at
# SS and FF, and the margin that the tree stage leaves at TT has held
# through routing. Each corner gets its own partition views, and the
# queue macro's typical view serves all under the SDC's derate.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

set ::top_corners [expr {[info exists ::typical_corner] ? {slow typical fast} : {slow fast}}]
define_corners {*}$::top_corners

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
if {"typical" in $::top_corners} {
  foreach lib [concat $::env(TYPICAL_LIBS) $::env(TYPICAL_MACRO_LIBS)] {
    read_liberty -corner typical $lib
  }
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set_dont_use $::env(DONT_USE)
source $::env(FLOW_DIR)/common/hold_cells.tcl
