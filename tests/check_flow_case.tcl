# ============================================================================
# check_flow_case.tcl : stage checks on a placed level with a defect
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $::env(LEVEL_DB)
source $flow/common/read_views.tcl
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$::env(DEFECT) ne ""} {
  source $::env(DEFECT)
}

set stage placed
source $flow/common/checks.tcl
