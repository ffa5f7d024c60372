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
puts $chain_file "# Every stage is a mux-D scan flop that drives QN, so each stage inverts."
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
close $chain_file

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
