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

# ----------------------------------------------------------------------------
# Partition input arrivals
# ----------------------------------------------------------------------------
# Each partition input is given the earliest arrival at the leaf pin that
# drives it. That pin is reached across partition pins, and the arrival
# leaves out the wire beyond it, so it errs early. A pin whose source is a
# tie cell, through buffers and inverters, is written as constant.
proc leaf_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return $other
  }
  foreach other [get_pins -of_objects $net -filter "direction == output"] {
    if {![get_property $other is_hierarchical]} {
      return $other
    }
    set inner [get_nets -quiet [get_full_name $other]]
    if {$inner eq ""} continue
    foreach leaf [get_pins -of_objects $inner -filter "direction == output"] {
      if {![get_property $leaf is_hierarchical]} {
        return $leaf
      }
    }
  }
  return ""
}

proc tied {driver} {
  for {set step 0} {$step < 8 && $driver ne ""} {incr step} {
    if {[get_property $driver is_port]} {
      return 0
    }
    set cell [get_property [get_property $driver instance] ref_name]
    if {[string match TIE* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return 0
    }
    set input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    if {[llength $input] != 1} {
      return 0
    }
    set driver [leaf_driver $input]
  }
  return 0
}

set arrival_file $report_dir/${mode}_$corner.arrivals
set arrivals [open $arrival_file w]

# Mean register clock arrival of each level, without the queue macros, as
# the partitions' own budgets count it.
set level_times {}
dict for {scene register_pins} [::clock_arrival::sinks core_clk] {
  dict for {register_pin time} $register_pins {
    if {[get_property [$register_pin instance] ref_name] eq "fakeregfile_128x64"} continue
    set level hub
    regexp {^(u_port[0-3]|u_sched)/} [get_full_name $register_pin] -> level
    dict lappend level_times $level $time
  }
}
if {![dict size $level_times]} {
  puts $arrivals "clock -- no registers"
}
dict for {level times} $level_times {
  puts $arrivals [format "clock %-8s %5d registers mean %9.2f min %9.2f max %9.2f ps" $level [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

foreach inst [get_cells * -filter "is_hierarchical == true"] {
  set level [get_full_name $inst]
  foreach partition_pin [get_pins -of_objects $inst -filter "direction == input"] {
    set port_name [get_property $partition_pin lib_pin_name]
    if {$port_name eq "core_clk"} continue
    set driver [leaf_driver $partition_pin]
    set earliest --
    set source --
    if {$driver ne ""} {
      set source [get_full_name $driver]
      # A pin without a clocked arrival reads as empty or inf.
      set earliest [get_property $driver arrival_min]
      if {![string is double -strict $earliest] || [string match -nocase *inf* $earliest]} {
        set earliest [expr {[tied $driver] ? "constant" : "--"}]
      } else {
        set earliest [format %.2f $earliest]
      }
    }
    puts $arrivals [format "pin %-32s %9s %s" $level/$port_name $earliest $source]
  }
}
close $arrivals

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
