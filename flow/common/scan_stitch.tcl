# ============================================================================
# scan_stitch.tcl : chains by location after global placement
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flops and synchronizer stages
# ----------------------------------------------------------------------------
# Synchronizers are kept as modules in synthesis, so their flops carry the
# instance path before a slash. The first stage is the one whose D comes
# from outside that instance.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  set slash [string last / $name]
  if {$slash < 0} continue
  set prefix [string range $name 0 $slash]
  set from_inside 0
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string first $prefix [[$iterm getInst] getName]] == 0} {
      set from_inside 1
    }
  }
  if {!$from_inside} {
    dict set first_stages $name 1
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The flops are cut into horizontal bands of equal count, one chain each.
# Inside a band the flops behind one clock gate are stitched together, and
# the groups follow each other in a snake through strips 5 um high. A shift
# step between flops of two different gates sees the skew between their
# branches of the tree, which hold repair would pad with buffers.
set strip 5.0
set placed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set gate root
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [[$iterm getInst] getName]
      }
    }
  }
  lappend placed [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $gate]
}
set placed [lsort -real -index 2 $placed]

proc snake_key {x y strip} {
  set row [expr {int(floor($y / $strip))}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

set total [llength $placed]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set members [dict create]
  foreach entry [lrange $placed $first $last] {
    dict lappend members [lindex $entry 3] $entry
  }
  set groups {}
  dict for {gate entries} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set count [llength $entries]
    lappend groups [list $gate {*}[snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $strip]]
  }
  set ordered {}
  foreach group [lsort -integer -index 1 [lsort -real -index 2 $groups]] {
    set keyed {}
    foreach entry [dict get $members [lindex $group 0]] {
      lassign $entry inst x y
      lappend keyed [list $inst {*}[snake_key $x $y $strip]]
    }
    lappend ordered {*}[lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
  }

  # No chain may end on a synchronizer's first stage.
  set end [expr {[llength $ordered] - 1}]
  while {$end > 0 && [dict exists $first_stages [[lindex $ordered $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $ordered] - 1} {
    set ordered [concat [lrange $ordered 0 $end-1] [lrange $ordered $end+1 end] [list [lindex $ordered $end]]]
  }
  lappend chains $ordered
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# Every stage is a mux-D scan flop that drives QN, so each stage inverts."
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT LENGTH, then one instance a line from scan_in."

set index 0
foreach ordered $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst QN]
  }

  # scan_out is tied low in the RTL, through a buffer or a tie cell.
  set out_net [port_net $block "scan_out\[$index\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {[string match BUF* $driver_master]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_location [[lindex $ordered end] getLocation]
    $buffer setLocation {*}$last_location
    $buffer setPlacementStatus PLACED
  }

  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $ordered]"
  foreach inst $ordered {
    puts $chain_file [$inst getName]
  }
  incr index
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

global_connect

puts "scan_stitch: $total flops in $scan_chain_count chains, [dict size $first_stages] synchronizer first stages"
