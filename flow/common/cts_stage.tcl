# ============================================================================
# cts_stage.tcl : clock tree, then timing repair against it
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)

read_db $build/placed.odb
source $flow/common/read_corners.tcl
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source $flow/$level/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $routing_layers -clock $routing_layers

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Left on the clock net, the macros would get a tree of their own and be
# clocked far from the registers that feed them. Their clock pins are taken
# off before the tree and hung on the register tree after it. A macro clock
# behind a clock gate of its own is taken off at the gate's clock pin, and
# the gate is hung on the register tree in the same way.
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clock_pins {}
set macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set gated_pins {}
    set other_sinks 0
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend gated_pins $load
      } else {
        incr other_sinks
      }
    }
    if {[llength $gated_pins] == 0} continue
    if {$other_sinks} {
      error "clock: gate [$inst getName] drives a macro and $other_sinks other sinks"
    }
    dict set macro_gates [$inst getName] $gated_pins
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
dict for {name pins} $macro_gates {
  [[$block findInst $name] findITerm CLK] disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
source $flow/$level/clock.tcl

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------
# A macro clock pin loads 25 fF, so a leaf buffer of the tree can't take a
# macro on top of its registers. Each macro gets a clock buffer of its own
# instead, fed from the net that feeds the nearest leaf buffer behind no
# clock gate, and is then clocked like a leaf of the register tree.
proc ungated {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[llength $macro_clock_pins] || [dict size $macro_gates]} {
  set leaf_buffers {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        dict set leaf_buffers [$driver getName] $driver
      }
    }
  }
  dict for {name driver} $leaf_buffers {
    if {![ungated [[$driver findITerm A] getNet]]} {
      dict unset leaf_buffers $name
    }
  }

  set macro_pins {}
  foreach iterm $macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
  }

  set clock_buffer_master [$db findMaster $macro_clock_buffer]
  set index 0
  dict for {name pins} $macro_pins {
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
      lassign [centre [$iterm getBBox]] x y
      set pin_x [expr {$pin_x + $x / [llength $pins]}]
      set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }

    set nearest ""
    set nearest_distance 0
    dict for {leaf driver} $leaf_buffers {
      lassign [centre [$driver getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set feed [[[dict get $leaf_buffers $nearest] findITerm A] getNet]

    # The buffer stands 3 um beyond the keep-out on the pin side. At the very
    # end of a row it would draw its current along 3 um of rail to the
    # nearest M5 strap, which gave the partition its worst drop.
    lassign [centre [[[lindex $pins 0] getInst] getBBox]] macro_x macro_y
    set side [expr {$pin_x > $macro_x ? 1 : -1}]
    set buffer_x [expr {round($pin_x + $side * ($macro_keepout + 3.0) * $dbu)}]

    # The net and its buffer must not share a name, or a SPEF node of the
    # net reads as a pin of the buffer.
    set buffer [odb::dbInst_create $block $clock_buffer_master "clock_macro_buffer_$index"]
    set clock_out [odb::dbNet_create $block "clock_macro_$index"]
    $clock_out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_out
    foreach iterm $pins {
      $iterm connect $clock_out
    }
    $buffer setLocation $buffer_x [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s fed from %s beside leaf %s, %.1f um away" \
      $name [$feed getName] $nearest [expr {double($nearest_distance) / $dbu}]]
    incr index
  }

  # Each macro clock gate stands where the buffer would, beside the pin that
  # it drives, and its clock pin is fed like the buffer's input.
  dict for {name pins} $macro_gates {
    set gate [$block findInst $name]
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
      lassign [centre [$iterm getBBox]] x y
      set pin_x [expr {$pin_x + $x / [llength $pins]}]
      set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }

    set nearest ""
    set nearest_distance 0
    dict for {leaf driver} $leaf_buffers {
      lassign [centre [$driver getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set feed [[[dict get $leaf_buffers $nearest] findITerm A] getNet]
    [$gate findITerm CLK] connect $feed
    dict set gate_leaves $name [dict get $leaf_buffers $nearest]

    lassign [centre [[[lindex $pins 0] getInst] getBBox]] macro_x macro_y
    set side [expr {$pin_x > $macro_x ? 1 : -1}]
    set gate_x [expr {round($pin_x + $side * ($macro_keepout + 3.0) * $dbu)}]
    $gate setLocation $gate_x [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED
    puts [format "clock: gate %s of %s fed from %s beside leaf %s, %.1f um away" \
      $name [[[lindex $pins 0] getInst] getName] [$feed getName] $nearest \
      [expr {double($nearest_distance) / $dbu}]]
  }
  global_connect
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Macro clock gate sizes
# ----------------------------------------------------------------------------
# The smallest gate takes some 200 ps to drive a macro clock pin, which would
# clock the macro far behind its registers and double the hold buffers on
# its inputs. Each gate takes the size that brings the macro pin nearest the
# output of the leaf buffer beside it, where the registers are clocked.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no arrival of core_clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

if {[info exists gate_leaves]} {
  set gate_report [open $build/macro_gates.rpt w]
  puts $gate_report [format "%-58s %-24s %9s %9s" gate size macro_ps leaf_ps]
  dict for {name leaf} $gate_leaves {
    set gate   [$block findInst $name]
    set target [slow_arrival [get_pins [$leaf getName]/Y]]
    set macro_pin [lindex [dict get $macro_gates $name] 0]
    set macro_pin [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
    set best ""
    foreach size $macro_gate_sizes {
      $gate swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set arrival [slow_arrival $macro_pin]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $size
        set best_arrival $arrival
      }
    }
    $gate swapMaster [$db findMaster $best]
    puts $gate_report [format "%-58s %-24s %9.1f %9.1f" $name $best $best_arrival $target]
  }
  close $gate_report
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with a margin for the difference between
# estimated and extracted wires. The macros' inputs ask for 50 ps of hold
# themselves, so their buffers are counted in the placement's room.
estimate_parasitics -placement
repair_design
repair_timing -setup

# Inputs listed in input_hold_ports are repaired with a margin of their
# own, counted as a negative min input delay, and the SDC is read again
# after the repair.
if {[info exists input_hold_ports]} {
  set_input_delay {*}[at_mean_arrival $clock_port] -min [expr {-$input_hold_margin}] [get_ports $input_hold_ports]
}
repair_hold -hold_margin $hold_margin
if {[info exists input_hold_ports]} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Some ends have a window between setup and hold narrower than the margin,
# and the first pass leaves them short. The window step sizes them. A pass
# at a margin of 0 would pad ends that meet hold already.
if {[info exists window_ports]} {
  source $flow/common/port_windows.tcl
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
set stage cts
source $flow/common/reports.tcl
write_db  $build/cts.odb
write_def $build/cts.def
