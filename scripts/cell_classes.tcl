# ============================================================================
# cell_classes.tcl : routed and synthesized cell counts by class
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# LEFS holds the technology LEF first, then cell, macro and partition LEFs.
# DEF is the routed layout and NETLIST its synthesized netlist.
foreach variable {LEFS DEF NETLIST REPORT} {
  if {![info exists ::env($variable)]} {
    error "cell_classes: $variable is not set"
  }
}
foreach path [concat $::env(LEFS) $::env(DEF) $::env(NETLIST)] {
  if {![file readable $path]} {
    error "cell_classes: cannot read $path"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "cell_classes: no instances in $::env(DEF)"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Names are those that the flow and the layout tool give their cells.
# Order matters: the first rule that matches wins.
set classes {
  logic       "logic"
  remap       "logic rebuilt by setup repair"
  scan_flop   "flops, scan once swapped"
  flop        "flops without scan"
  clock_gate  "clock gates"
  clock_tree  "clock buffers and inverters"
  hold        "hold buffers"
  setup       "setup repair buffers and inverters"
  design      "slew, capacitance and wire repair"
  port        "port buffers"
  pipeline    "scan pipeline flops"
  spare       "spare cells"
  tie         "tie cells"
  tap         "taps and end caps"
  fill        "fill"
  block       "macros and partitions"
}

proc classify {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]
  set type   [$master getType]

  if {[$master isBlock]}                                 { return block }
  if {[string match CORE_SPACER* $type] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
    return fill
  }
  if {[string match TAPCELL* $cell] || [string match ENDCAP* $type] || [string match CORE_WELLTAP $type]} {
    return tap
  }
  if {[string match spare_* $name]}                      { return spare }
  if {[regexp {^TIE(HI|LO)} $cell]}                      { return tie }
  if {[string match scan_pipe_* $name]}                  { return pipeline }
  if {[regexp {^(clkbuf|clkinv|clkload|clock_)} $name]}   { return clock_tree }
  if {[string match ICG* $cell]}                         { return clock_gate }
  if {[string match hold* $name]}                        { return hold }
  if {[regexp {^(rebuffer|split|clone|gate_clone)} $name]} { return setup }
  if {[string match remap* $name]}                       { return remap }
  if {[regexp {^(load_slew|max_length|max_cap|fanout|wire)} $name]} { return design }
  if {[regexp {^(input|output)[0-9]} $name]}             { return port }
  if {[string match SDF* $cell]}                         { return scan_flop }
  if {[string match DFF* $cell]}                         { return flop }
  return logic
}

# ----------------------------------------------------------------------------
# Routed count
# ----------------------------------------------------------------------------
set routed [dict create]
foreach {class label} $classes {
  dict set routed $class 0
}
set hold_cells {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  dict incr routed $class
  if {$class eq "hold"} {
    lappend hold_cells $inst
  }
}

# ----------------------------------------------------------------------------
# Hold buffer ends
# ----------------------------------------------------------------------------
# Each chain of hold buffers is followed from its first buffer to the pins
# that it feeds, so that the count can be split by the kind of end.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc end_kind {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set cell   [$master getName]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]}                           { return "[$master getName] input" }
  if {[string match SDF* $cell] && $pin eq "SI"}   { return "scan flop SI" }
  if {[string match SDF* $cell] && $pin eq "SE"}   { return "scan flop SE" }
  if {[string match SDF* $cell]}                   { return "scan flop D" }
  if {[string match DFF* $cell]}                   { return "plain flop D" }
  if {[string match ICG* $cell]}                   { return "clock gate enable" }
  return "logic input"
}

set hold_ends [dict create]
set hold_buffers [dict create]
set chain_heads 0
foreach inst $hold_cells {
  # A chain head is a hold buffer not driven by another one.
  set input_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set driven_by_hold 0
  if {$input_net ne "NULL"} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        set driven_by_hold 1
      }
    }
  }
  if {$driven_by_hold} continue
  incr chain_heads

  set pending [list $inst]
  set chain_ends [dict create]
  set chain_size 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    incr chain_size
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[string match hold* [$sink getName]]} {
        lappend pending $sink
      } else {
        dict set chain_ends [end_kind $iterm] 1
      }
    }
    foreach bterm [$net getBTerms] {
      dict set chain_ends "output port" 1
    }
  }
  set kinds [lsort [dict keys $chain_ends]]
  set key [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed ends"}]
  dict incr hold_ends $key
  dict incr hold_buffers $key $chain_size
}

# ----------------------------------------------------------------------------
# Synthesized count
# ----------------------------------------------------------------------------
# The netlist may hold a few small modules below its top, such as the
# synchronizers at the top. Their cells are counted once per instance.
set netlist [open $::env(NETLIST)]
set module_cells [dict create]
set module_children [dict create]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
    dict set module_cells $module {}
    dict set module_children $module {}
    continue
  }
  if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($} $line -> cell instance]} {
    if {$cell in {module input output inout wire assign reg}} continue
    if {[string match *_ASAP7_75t_* $cell]} {
      dict lappend module_cells $module $cell
    } else {
      dict lappend module_children $module $cell
    }
  }
}
close $netlist

# Synthesis writes plain flops, and the floorplan swaps every one that has
# a scan twin, so those are counted with the scan flops.
proc synth_class {cell} {
  if {[string match SDF* $cell]}       { return scan_flop }
  if {[regexp {^DFF[HL]QN} $cell]}     { return scan_flop }
  if {[string match DFF* $cell]}       { return flop }
  if {[string match ICG* $cell]}       { return clock_gate }
  if {[regexp {^TIE(HI|LO)} $cell]}    { return tie }
  return logic
}

proc count_module {module} {
  global module_cells module_children
  set counts [dict create]
  if {![dict exists $module_cells $module]} {
    dict set counts block 1
    return $counts
  }
  foreach cell [dict get $module_cells $module] {
    dict incr counts [synth_class $cell]
  }
  foreach child [dict get $module_children $module] {
    dict for {class number} [count_module $child] {
      dict incr counts $class $number
    }
  }
  return $counts
}

set top [$block getName]
if {![dict exists $module_cells $top]} {
  error "cell_classes: module $top not in $::env(NETLIST)"
}
set synthesized [count_module $top]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report "# cell classes of $top"
puts $report "# layout  $::env(DEF)"
puts $report "# netlist $::env(NETLIST)"
puts $report [format "%-38s %12s %10s" class synthesized routed]

set placed_synth 0
set placed_routed 0
foreach {class label} $classes {
  set before [expr {[dict exists $synthesized $class] ? [dict get $synthesized $class] : 0}]
  set after  [dict get $routed $class]
  puts $report [format "%-38s %12d %10d" $label $before $after]
  if {$class ni {tap fill block}} {
    incr placed_synth $before
    incr placed_routed $after
  }
}
puts $report [format "%-38s %12d %10d" "placed cells without taps and fill" $placed_synth $placed_routed]

puts $report ""
puts $report "# hold buffer chains by the pins they feed"
puts $report [format "%-38s %10s %10s" end chains buffers]
dict for {kind number} $hold_ends {
  puts $report [format "%-38s %10d %10d" $kind $number [dict get $hold_buffers $kind]]
}
puts $report [format "%-38s %10d %10d" all $chain_heads [llength $hold_cells]]
close $report
puts "cell_classes: $top, $placed_synth synthesized and $placed_routed routed cells, written to $::env(REPORT)"
