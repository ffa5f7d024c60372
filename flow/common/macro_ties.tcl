# ============================================================================
# macro_ties.tcl : shared tie cells for constant macro pins
# ============================================================================

# Repair gives every constant input its own tie cell, and the macros' write
# mask pins took one each. The kit's tie cells carry no capacitance, fanout
# or transition limit, so the pins of one macro edge share a tie cell in
# groups of macro_tie_group adjacent pins, on a short net along the edge.
# The nets are dont_touch, so repair keeps them whole.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

set tie_groups 0
set tie_pins 0
set old_ties {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue

  set macro_box [$macro getBBox]
  set macro_centre [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]

  # Constant pins by polarity, in order along the edge
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [tie_driver $net]
    if {$driver eq ""} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend pins [list [[$driver getInst] getMaster] $x $y $iterm]
    dict set old_ties [[$driver getInst] getName] [$driver getInst]
  }
  set pins [lsort -integer -index 2 $pins]

  set groups {}
  foreach pin $pins {
    set master [lindex $pin 0]
    if {[llength $groups] && [lindex $groups end 0] eq $master
        && [llength [lindex $groups end 1]] < $macro_tie_group} {
      lset groups end 1 [concat [lindex $groups end 1] [list $pin]]
    } else {
      lappend groups [list $master [list $pin]]
    }
  }

  # One tie a group, beside the pins, outside the keep-out
  foreach group $groups {
    lassign $group master members
    set name "[$macro getName]_tie_$tie_groups"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    set ys {}
    foreach member $members {
      lassign $member - x y iterm
      $iterm disconnect
      $iterm connect $net
      lappend ys $y
      incr tie_pins
    }
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set gap [expr {round($macro_keepout * $dbu)}]
    if {$x < $macro_centre} {
      set tie_x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
    } else {
      set tie_x [expr {[$macro_box xMax] + $gap}]
    }
    $tie setLocation $tie_x $y
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr tie_groups
  }
}

# Synthesized ties left without loads go.
set removed 0
dict for {name inst} $old_ties {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
global_connect

puts "macro_ties: $tie_pins macro pins on $tie_groups tie cells of up to $macro_tie_group pins, $removed synthesized ties removed"
