# ============================================================================
# read_corners.tcl : slow and fast corner views
# ============================================================================

# From the clock tree on, setup is repaired at the slow corner and hold at
# both, because sign-off checks hold at the fast corner too. The queue
# macros have one typical view, which serves both corners under the SDC's
# 10% derate.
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
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set_dont_use $::env(DONT_USE)
source $::env(FLOW_DIR)/common/hold_cells.tcl
