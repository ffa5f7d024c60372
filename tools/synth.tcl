# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the settings below in the environment.

set top        $::env(SYNTH_TOP)
set file_list  $::env(SYNTH_FILE_LIST)
set sdc        $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORT_DIR)
set threads    $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, every Vt flavour. The macros come last because the first file
# sets the time unit (ps) and theirs is in ns.
set_thread_count $threads

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# DFFHQx4 has no scan twin, and scan flops and most clock gates are left to
# the scan insertion after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $handle

# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronizers stay modules, so the scan stitch can find their first stages.
# The names are patterns, because a level without synchronizers would
# refuse a plain module name.
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy $module
}

read_rtl -top $top {*}$sources
set_reset_inputs $::env(SYNTH_RESET)

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the estimated
# tree depth must not be charged to the ports.
set_clock_latency 0 [all_clocks]

synthesize -effort medium

file mkdir $report_dir
report_results                > $report_dir/results.rpt
report_cell_usage             > $report_dir/cell_usage.rpt
report_checks -path_count 20  > $report_dir/checks.rpt
report_estimate               > $report_dir/estimate.rpt

write_netlist $netlist
