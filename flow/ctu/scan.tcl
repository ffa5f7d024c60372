# ============================================================================
# scan.tcl : hub scan chains by clock and location
# ============================================================================

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
# Each clock is traced from its port through buffers, inverters and clock
# gates to the scan flops that it reaches.
proc clock_sinks {block port_name} {
  set sinks {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[regexp {^(ICG|BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Synchronizers are kept as modules in synthesis, so their flops carry the
# instance path before a slash. The first stage is the one whose D comes
# from outside that instance. No chain may end on one.
proc first_stage {inst} {
  set name [$inst getName]
  set slash [string last / $name]
  if {$slash < 0} {
    return 0
  }
  set prefix [string range $name 0 $slash]
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string first $prefix [[$iterm getInst] getName]] == 0} {
      return 0
    }
  }
  return 1
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The flops of a clock are cut into vertical bands of equal count, one
# chain each, and snake through strips 5 um wide inside a band.
set strip 5.0
set chains_by_clock {}
foreach {chain clock} $hub_chains {
  dict lappend chains_by_clock $clock $chain
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# Every stage drives QN and inverts: mux-D scan flops, and plain flops for the"
puts $chain_file "# pipeline stages at the top. Partition flops carry their instance name."
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT LENGTH, then one instance a line from scan_in."

set stitched 0
dict for {clock chains} $chains_by_clock {
  set placed {}
  foreach inst [clock_sinks $block $clock] {
    lassign [$inst getLocation] x y
    lappend placed [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set placed [lsort -real -index 1 $placed]
  set total [llength $placed]

  foreach chain $chains {
    set part  [lsearch $chains $chain]
    set first [expr {$part * $total / [llength $chains]}]
    set last  [expr {($part + 1) * $total / [llength $chains] - 1}]
    set keyed {}
    foreach entry [lrange $placed $first $last] {
      lassign $entry inst x y
      set column [expr {int(floor($x / $strip))}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $along]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]

    set end [expr {[llength $ordered] - 1}]
    while {$end > 0 && [first_stage [lindex $ordered $end]]} {
      incr end -1
    }
    if {$end < [llength $ordered] - 1} {
      set ordered [concat [lrange $ordered 0 $end-1] [lrange $ordered $end+1 end] [list [lindex $ordered $end]]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_QN"]
        $output connect $previous
      }
    }

    # scan_out is tied low in the RTL, through a buffer or a tie cell.
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[[lindex $ordered end] getLocation]
      $buffer setPlacementStatus PLACED
    }

    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $ordered]"
    foreach inst $ordered {
      puts $chain_file [$inst getName]
    }
    incr stitched [llength $ordered]
  }
}
# ----------------------------------------------------------------------------
# Partition chains and their pipeline stages
# ----------------------------------------------------------------------------
# A partition's scan pin that lies far from its die pin on the west edge
# gets a plain flop on core_clk beside it, so the long wire has a cycle of
# its own. The flop is one more inverting stage of the chain.
proc pin_centre {object} {
  set box [$object getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The die pin is found through the port buffer and any repeaters.
proc die_pin {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other_net ne "NULL" &&
            ![dict exists $seen [$other_net getName]]} {
          set next $other_net
        }
      }
    }
    set net $next
  }
  return NULL
}

# The flop stands just outside the partition edge nearest to the pin.
proc pipeline_stage {block iterm name flop_master clock_net} {
  set partition [[$iterm getInst] getBBox]
  lassign [pin_centre $iterm] x y
  set gap $::scan_pipeline_gap
  set west  [microns [$partition xMin]]
  set east  [microns [$partition xMax]]
  set south [microns [$partition yMin]]
  set north [microns [$partition yMax]]
  set edges [list \
    [list [expr {$x - $west}]  [expr {$west - $gap}]  $y] \
    [list [expr {$east - $x}]  [expr {$east + $gap}]  $y] \
    [list [expr {$y - $south}] $x [expr {$south - $gap}]] \
    [list [expr {$north - $y}] $x [expr {$north + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] -> flop_x flop_y

  set flop [odb::dbInst_create $block $flop_master $name]
  set dbu [$block getDbUnitsPerMicron]
  $flop setLocation [expr {round($flop_x * $dbu)}] [expr {round($flop_y * $dbu)}]
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $clock_net

  set outer_net [$iterm getNet]
  set inner_net [odb::dbNet_create $block "${name}_[expr {[$iterm isOutputSignal] ? {D} : {QN}}]"]
  $iterm disconnect
  $iterm connect $inner_net
  if {[$iterm isOutputSignal]} {
    [$flop findITerm D] connect $inner_net
    [$flop findITerm QN] connect $outer_net
  } else {
    [$flop findITerm D] connect $outer_net
    [$flop findITerm QN] connect $inner_net
  }
  return $flop
}

set flop_master [$db findMaster $scan_pipeline_flop]
set clock_net [[$block findBTerm core_clk] getNet]
set pipelined 0
set partition_chains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set partition_name [[$inst getMaster] getName]
  set handle [open [file join [file dirname $build] $partition_name scan_chains.txt]]
  set own_chains {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "chain"} {
      set own [lindex $line 1]
      dict set own_chains $own {}
    } else {
      dict lappend own_chains $own "[$inst getName]/$line"
    }
  }
  close $handle

  dict for {own flops} $own_chains {
    set stages [dict create in {} out {}]
    set ends {}
    foreach direction {in out} {
      set iterm [$inst findITerm "scan_${direction}\[$own\]"]
      set bterm [die_pin [$iterm getNet]]
      if {$bterm eq "NULL"} {
        error "scan: [$inst getName]/scan_${direction}\[$own\] reaches no die pin"
      }
      lappend ends [$bterm getName]
      lassign [pin_centre $iterm] x y
      lassign [pin_centre $bterm] pin_x pin_y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $scan_pipeline_reach} {
        set name "scan_pipe_${direction}_[$inst getName]_$own"
        dict set stages $direction [pipeline_stage $block $iterm $name $flop_master $clock_net]
        incr pipelined
      }
      puts [format "scan: %-12s scan_${direction}\[%s\] %6.1f um from %s%s" [$inst getName] $own $distance \
        [$bterm getName] [expr {[dict get $stages $direction] ne "" ? ", pipelined" : ""}]]
    }
    set order [concat \
      [lmap flop [dict get $stages in] {$flop getName}] $flops [lmap flop [dict get $stages out] {$flop getName}]]
    lassign $ends scan_in scan_out
    regexp {\[([0-9]+)\]} $scan_in -> index
    dict set partition_chains $index [list $scan_in $scan_out $order]
  }
}

foreach index [lsort -integer [dict keys $partition_chains]] {
  lassign [dict get $partition_chains $index] scan_in scan_out order
  puts $chain_file "chain $index $scan_in $scan_out [llength $order]"
  puts $chain_file [join $order "\n"]
}
close $chain_file
puts "scan: $pipelined pipeline flops on the partitions' chains"

# Tie cells left without loads go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    break
  }
}

set all_scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_scan_flops
  }
}
if {$stitched != $all_scan_flops} {
  error "scan: $stitched of $all_scan_flops scan flops reached from the clocks"
}
puts "scan: $stitched flops in [expr {[llength $hub_chains] / 2}] chains"
