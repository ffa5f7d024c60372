# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

set faults {}
set check_log $build/checks_$stage.log

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The SDC is read once more with its messages captured, because a get_*
# that finds nothing is only a warning and leaves its constraint unapplied.
tee -quiet -file $check_log.sdc [list read_sdc $::env(SDC_FILE)]
set handle [open $check_log.sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {not found|names nothing} $line]} {
    lappend faults "sdc: [string trim $line]"
  }
}
close $handle

# ----------------------------------------------------------------------------
# Unconstrained endpoints and missing delays
# ----------------------------------------------------------------------------
# Scan inputs stay open from the flop swap to the stitch after global
# placement, so their SI pins are left out at the floorplan.
tee -quiet -file $check_log.setup {check_setup -verbose}
set handle [open $check_log.setup]
set listed {}
set waived {}
foreach line [split [read $handle] "\n"] {
  set text [string trim $line]
  if {$text eq ""} continue
  if {![string is space [string index $line 0]]} {
    set heading $text
    dict set listed $heading {}
  } elseif {$stage eq "floorplan" && [string match */SI $text]} {
    dict incr waived $heading
  } else {
    dict lappend listed $heading $text
  }
}
close $handle
dict for {heading items} $listed {
  if {[llength $items] == 0 && [dict exists $waived $heading]} continue
  lappend faults "timing: $heading [join [lrange $items 0 9] { }]"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
set die       [$block getDieArea]
set core      [$block getCoreArea]
set grid      [[[ord::get_db] getTech] getManufacturingGrid]
set macros    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend faults "macro: $name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro: $name is turned to [$inst getOrient]"
  }
  set box [$inst getBBox]
  foreach {low_x low_y high_x high_y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] break
  if {$low_x < [$core xMin] || $low_y < [$core yMin] || $high_x > [$core xMax] || $high_y > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {$grid > 0 && ($low_x % $grid || $low_y % $grid)} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  lappend macros [list $name $low_x $low_y $high_x $high_y]
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name low_x low_y high_x high_y
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other other_low_x other_low_y other_high_x other_high_y
    if {$low_x < $other_high_x && $other_low_x < $high_x && $low_y < $other_high_y && $other_low_y < $high_y} {
      lappend faults "macro: $name overlaps $other"
    }
  }
}

# Cells on a macro, once the cells are placed.
if {$stage ne "floorplan"} {
  set covered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      lassign $macro name low_x low_y high_x high_y
      if {[$box xMin] < $high_x && $low_x < [$box xMax] && [$box yMin] < $high_y && $low_y < [$box yMax]} {
        if {[incr covered] <= 5} {
          lappend faults "macro: [$inst getName] lies on $name"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance must sit on a net of its own kind, and
# each supply net must form one connected grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_pins] <= 5} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 5} {
  lappend faults "supply: [expr {$open_pins - 5}] more supply pins are open"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![check_power_grid -net [$net getName]]} {
    lappend faults "supply: [$net getName] is not one connected grid"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set handle [open $check_log w]
foreach fault $faults {
  puts $handle $fault
  puts "checks: $stage: $fault"
}
close $handle

if {[llength $faults]} {
  error "checks: $stage of $level failed with [llength $faults] faults, listed in $check_log"
}
puts "checks: $stage of $level passed"
