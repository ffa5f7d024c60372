# ============================================================================
# macro_overlap.tcl : second queue macro moved onto the first
# ============================================================================

set macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set first  [$block findInst [lindex $macros 0]]
set second [$block findInst [lindex $macros 1]]

$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
