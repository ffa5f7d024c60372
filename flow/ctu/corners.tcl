# ============================================================================
# corners.tcl : ctu slow and fast corner views
# ============================================================================

# From the clock tree on, hold is repaired at the fast corner too. Each
# corner gets its own partition views, and the queue macro's typical view
# serves both under the SDC's derate.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

define_corners slow fast

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set_dont_use $::env(DONT_USE)
