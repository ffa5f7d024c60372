# ============================================================================
# flat_timing.tcl : ctu timing across both levels, extracted
# ============================================================================

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORT_DIR)
set top        ctu

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# FLAT_LEVELS holds one entry a level: module, netlist and SPEF. The top
# comes first, and every copy of a partition reads that partition's SPEF.
set missing {}
foreach lib $::env(FLAT_LIBS) {
  if {![file exists $lib]} {
    lappend missing $lib
  }
}
foreach {module netlist spef} $::env(FLAT_LEVELS) {
  foreach path [list $netlist $spef] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
}
if {[llength $missing]} {
  puts "flat: missing [join $missing {, }]"
  exit 1
}

file mkdir $report_dir
set report_file $report_dir/${mode}_$corner.rpt
set report [open $report_file w]

proc note {report text} {
  puts $report $text
  puts "flat $::mode $::corner: $text"
}

# ----------------------------------------------------------------------------
# Netlists and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach {module netlist spef} $::env(FLAT_LEVELS) {
  read_verilog $netlist
}
link_design $top

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
foreach {module netlist spef} $::env(FLAT_LEVELS) {
  if {$module eq $top} {
    read_spef $spef
    continue
  }
  foreach inst [get_cells * -filter "ref_name == $module"] {
    read_spef -path [get_full_name $inst] $spef
  }
}

# The SDC's port budgets count from the mean register arrival, which needs
# the wires, so it is read again.
read_sdc constraints/$top.sdc

# A driver listed without parasitics counts only where its net has a load.
# Spare gates' outputs are open, and nets of one pin carry no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $report $annotation
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
note $report [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d unannotated nets" \
  $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]

# ----------------------------------------------------------------------------
# Release decision
# ----------------------------------------------------------------------------
# Each port's holds register to the scheduler's decision register.
set holds [get_pins -quiet {u_port*/holds[*]}]
if {[llength $holds]} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $holds -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} continue
    note $report [format "release %s: %.1f ps, %s to %s" $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Buses between the levels
# ----------------------------------------------------------------------------
# Every partition pin is grouped by its bus name, over all copies, and the
# worst path through each bus is given.
set buses {}
foreach inst [get_cells * -filter "is_hierarchical == true || is_macro == true"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    set port_name [get_property $pin lib_pin_name]
    regsub {\[[0-9]+\]$} $port_name {} bus
    if {$bus in {core_clk scan_en test_mode}} continue
    dict lappend buses "[get_property $inst ref_name]/$bus" $pin
  }
}
puts $report [format "%-36s %10s %10s" bus setup_ps hold_ps]
dict for {bus pins} $buses {
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
    lappend slacks [expr {$path eq "" ? "--" : [format %.1f [get_property $path slack]]}]
  }
  puts $report [format "%-36s %10s %10s" $bus {*}$slacks]
}

close $report

if {[llength $holds]} {
  report_checks -through $holds -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set faults {}
if {$unannotated > 0} {
  lappend faults "$unannotated unannotated nets"
}
if {$setup_wns < 0} {
  lappend faults "negative setup slack"
}
if {$hold_wns < 0} {
  lappend faults "negative hold slack"
}
if {[llength $faults]} {
  puts "flat $mode $corner: FAIL ([join $faults {, }]), see $report_file"
  exit 1
}
puts "flat $mode $corner: PASS, see $report_file"
