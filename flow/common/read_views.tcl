# ============================================================================
# read_views.tcl : technology, cell and macro views
# ============================================================================

# A database already holds its LEF views.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

set_dont_use $::env(DONT_USE)
