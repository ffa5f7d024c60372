# ============================================================================
# corners.tcl : ctu slow and fast corner views
# ============================================================================

# From the clock tree on, hold is repaired at the typical and fast corners
# too. The partitions' views are pessimistic at the die inputs, so the top
# can miss hold at TT alone, with both others met. Each corner gets its
# own partition views, and the queue macro's typical view serves all
# under the SDC's derate.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

define_corners slow typical fast

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(TYPICAL_MACRO_LIBS)] {
  read_liberty -corner typical $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set_dont_use $::env(DONT_USE)
