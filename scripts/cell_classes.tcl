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
# Area
# ----------------------------------------------------------------------------
# Utilization is standard cells with taps, plus macros and partitions, over
# the core, which is the bounding box of the rows.
set units [$block getDefUnits]
set area [dict create cells 0.0 taps 0.0 blocks 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  switch [classify $inst] {
    fill    {}
    tap     { dict set area taps [expr {[dict get $area taps] + $size}] }
    block   { dict set area blocks [expr {[dict get $area blocks] + $size}] }
    default { dict set area cells [expr {[dict get $area cells] + $size}] }
  }
}
set rows [$block getRows]
if {[llength $rows] == 0} {
  error "cell_classes: no rows in $::env(DEF)"
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $units / $units}]
set die_box [$block getDieArea]
set die_area [expr {double([$die_box dx]) * [$die_box dy] / $units / $units}]
if {$core_area <= 0 || $die_area <= 0} {
  error "cell_classes: empty core or die in $::env(DEF)"
}
set used_area [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area blocks]}]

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

# The cross table folds the ends above into fewer kinds.
proc end_group {kind} {
  switch -glob -- $kind {
    "scan flop SI"       { return si }
    "scan flop D"        { return data }
    "plain flop D"       { return data }
    "logic input"        { return logic }
    "* input"            { return block }
    "output port"        { return port }
    "mixed ends"         { return several }
    default              { return other }
  }
}

# Port buffers and repair buffers between the launch and the chain are
# passed over, so that a chain behind a die pin's input buffer starts at
# that pin.
proc start_kind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return other }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "input port" }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} { return other }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[$master isBlock]}                    { return "block output" }
    if {[regexp {^(SDF|DFF)} $cell]}          { return "flop Q" }
    if {[string match ICG* $cell]}            { return "clock gate" }
    if {[classify $inst] in {tie spare clock_tree}} { return other }
    if {[classify $inst] ni {port setup design} || ![regexp {^(BUF|INV|HB)} $cell]} {
      return "logic output"
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "cell_classes: no start within 64 buffers of [$inst getName]"
}

set start_kinds {"input port" "block output" "flop Q" "clock gate" "logic output" other}
set end_groups  {si data logic block port other several}
set hold_cross [dict create]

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
  if {$key eq "mixed ends" && [llength $kinds] == 0} {
    error "cell_classes: hold chain at [$inst getName] feeds nothing"
  }
  dict incr hold_ends $key
  dict incr hold_buffers $key $chain_size

  set cell [list [start_kind $input_net] [end_group $key]]
  dict incr hold_cross "$cell chains"
  dict incr hold_cross "$cell buffers" $chain_size
}

# ----------------------------------------------------------------------------
# Top-level repeaters
# ----------------------------------------------------------------------------
# A repeater is a buffer or inverter of setup, slew or wire repair. Its net
# group is the partition or die pin bus that its tree of repeated nets
# reaches, driver side first.
set partition_masters {ctu_port ctu_sched}
set is_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set is_top 1
    break
  }
}

proc is_repeater {inst} {
  return [expr {[classify $inst] in {setup design} && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc bus_name {name} {
  return [regsub {\[[0-9]+\]$} $name {}]
}

# Lengths by layer, from the routed wire of a net
proc wire_lengths {net units} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "cell_classes: net [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode ni [list $odb::dbWireDecoder_RECT $odb::dbWireDecoder_ITERM \
                            $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      error "cell_classes: unknown wire opcode $opcode on net [$net getName]"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $lengths
}

set repeater_groups [dict create]
set group_lengths [dict create]
set repeaters_left 0
set layers_seen {}
set wire_total 0
set wire_decoded 0
if {$is_top} {
  set grouped [dict create]
  foreach inst [$block getInsts] {
    if {[classify $inst] in {setup design} && ![is_repeater $inst]} {
      incr repeaters_left
    }
    if {![is_repeater $inst] || [dict exists $grouped [$inst getName]]} continue

    # Flood over the repeated nets
    set pending [list $inst]
    dict set grouped [$inst getName] 1
    set nets [dict create]
    set sources {}
    set sinks {}
    set count 0
    while {[llength $pending] > 0} {
      set pending [lassign $pending current]
      incr count
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach bterm [$net getBTerms] {
          set bus "die pin [bus_name [$bterm getName]]"
          if {[$bterm getIoType] eq "INPUT"} {
            lappend sources $bus
          } else {
            lappend sinks $bus
          }
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[is_repeater $neighbour]} {
            if {![dict exists $grouped [$neighbour getName]]} {
              dict set grouped [$neighbour getName] 1
              lappend pending $neighbour
            }
          } elseif {[[$neighbour getMaster] getName] in $partition_masters} {
            set bus "[regsub {[0-9]+$} [$neighbour getName] *]/[bus_name [[$other getMTerm] getName]]"
            if {[$other isOutputSignal]} {
              lappend sources $bus
            } else {
              lappend sinks $bus
            }
          }
        }
      }
    }
    set sources [lsort -unique $sources]
    set sinks [lsort -unique $sinks]
    if {[llength $sources] + [llength $sinks] == 0} {
      set group hub-internal
    } else {
      set from [expr {[llength $sources] ? [join $sources ", "] : "hub"}]
      set to [expr {[llength $sinks] ? [join $sinks ", "] : "hub"}]
      set group "$from > $to"
    }
    dict incr repeater_groups $group $count

    foreach {name net} $nets {
      incr wire_total [[$net getWire] getLength]
      dict for {layer length} [wire_lengths $net $units] {
        incr wire_decoded $length
        set sum [expr {[dict exists $group_lengths $group $layer] ? [dict get $group_lengths $group $layer] : 0}]
        dict set group_lengths $group $layer [expr {$sum + $length}]
        if {$layer ni $layers_seen} {
          lappend layers_seen $layer
        }
      }
    }
  }

  # The database's own length also counts the pin extensions, which are a
  # few nanometres a net.
  if {abs($wire_decoded - $wire_total) > 0.01 * $wire_total} {
    error "cell_classes: repeated wires decode to $wire_decoded, the database gives $wire_total"
  }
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
puts $report "# cell classes of $top, written by scripts/cell_classes.tcl"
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
puts $report [format "%-38s %12d %10d" "placed cells with macros and partitions" \
  [expr {$placed_synth + ([dict exists $synthesized block] ? [dict get $synthesized block] : 0)}] \
  [expr {$placed_routed + [dict get $routed block]}]]

puts $report ""
puts $report "# area in um2, utilization as cells, taps, macros and partitions over the core"
puts $report [format "%-38s %12.3f" "standard cells without taps" [dict get $area cells]]
puts $report [format "%-38s %12.3f" "taps and end caps" [dict get $area taps]]
puts $report [format "%-38s %12.3f" "standard cells with taps" [expr {[dict get $area cells] + [dict get $area taps]}]]
puts $report [format "%-38s %12.3f" "macros and partitions" [dict get $area blocks]]
puts $report [format "%-38s %12.3f" "die" $die_area]
puts $report [format "%-38s %12.3f" "core" $core_area]
puts $report [format "%-38s %11.2f%%" "utilization" [expr {100.0 * $used_area / $core_area}]]

puts $report ""
puts $report "# hold buffer chains by the pins they feed"
puts $report [format "%-38s %10s %10s" end chains buffers]
dict for {kind number} $hold_ends {
  puts $report [format "%-38s %10d %10d" $kind $number [dict get $hold_buffers $kind]]
}
puts $report [format "%-38s %10d %10d" all $chain_heads [llength $hold_cells]]

puts $report ""
puts $report "# hold buffer chains by start and end, chains/buffers"
puts $report "# a start behind port or repair buffers is the pin or cell that drives them"
set headings {si SI data D logic logic block "macro/part" port "out port" other other several several}
set line [format "%-14s" start]
foreach {group heading} $headings {
  append line [format " %11s" $heading]
}
puts $report [format "%s %11s" $line all]
set column_chains [dict create]
set column_buffers [dict create]
foreach start $start_kinds {
  set line [format "%-14s" $start]
  set row_chains 0
  set row_buffers 0
  foreach {group heading} $headings {
    set key [list $start $group]
    set chains  [expr {[dict exists $hold_cross "$key chains"] ? [dict get $hold_cross "$key chains"] : 0}]
    set buffers [expr {[dict exists $hold_cross "$key buffers"] ? [dict get $hold_cross "$key buffers"] : 0}]
    append line [format " %11s" "$chains/$buffers"]
    incr row_chains $chains
    incr row_buffers $buffers
    dict incr column_chains $group $chains
    dict incr column_buffers $group $buffers
  }
  puts $report [format "%s %11s" $line "$row_chains/$row_buffers"]
}
set line [format "%-14s" all]
set total_chains 0
set total_buffers 0
foreach {group heading} $headings {
  append line [format " %11s" "[dict get $column_chains $group]/[dict get $column_buffers $group]"]
  incr total_chains [dict get $column_chains $group]
  incr total_buffers [dict get $column_buffers $group]
}
puts $report [format "%s %11s" $line "$total_chains/$total_buffers"]
if {$total_chains != $chain_heads || $total_buffers != [llength $hold_cells]} {
  error "cell_classes: hold cross table holds $total_chains chains and $total_buffers buffers, not $chain_heads and [llength $hold_cells]"
}

if {$is_top} {
  puts $report ""
  puts $report "# top-level repeaters by net group, wire of the repeated nets in um"
  if {$repeaters_left > 0} {
    puts $report "# $repeaters_left setup repair cells that are not buffers or inverters are left out"
  }
  set layers [lsort -dictionary $layers_seen]
  set line [format "%-60s %9s" group repeaters]
  foreach layer $layers {
    append line [format " %9s" $layer]
  }
  puts $report [format "%s %10s" $line wire]
  set layer_sums [dict create]
  set repeater_sum 0
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $repeater_groups] {
    set line [format "%-60s %9d" $group $count]
    set wire 0
    foreach layer $layers {
      set length [expr {[dict exists $group_lengths $group $layer] ? [dict get $group_lengths $group $layer] : 0}]
      append line [format " %9.1f" [expr {double($length) / $units}]]
      incr wire $length
      dict incr layer_sums $layer $length
    }
    puts $report [format "%s %10.1f" $line [expr {double($wire) / $units}]]
    incr repeater_sum $count
  }
  set line [format "%-60s %9d" all $repeater_sum]
  set wire 0
  foreach layer $layers {
    append line [format " %9.1f" [expr {double([dict get $layer_sums $layer]) / $units}]]
    incr wire [dict get $layer_sums $layer]
  }
  puts $report [format "%s %10.1f" $line [expr {double($wire) / $units}]]
}
close $report
puts "cell_classes: $top, $placed_synth synthesized and $placed_routed routed cells, written to $::env(REPORT)"
