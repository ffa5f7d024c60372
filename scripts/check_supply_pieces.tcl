# ============================================================================
# check_supply_pieces.tcl : partition supply pieces against top M6 straps
# ============================================================================

read_db $::env(LEVEL_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(DEFECT)] && $::env(DEFECT) ne ""} {
  source $::env(DEFECT)
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# M6 straps of each supply net
# ----------------------------------------------------------------------------
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  dict set straps [$net getName] {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      dict lappend straps [$net getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# ----------------------------------------------------------------------------
# Partition supply pieces
# ----------------------------------------------------------------------------
# A piece is fed only where an M6 strap of its net crosses it whole. A strap
# that covers just the end of a piece gets no via.
set pieces    0
set instances 0
set misses    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr instances
  set transform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst getITerm $mterm] getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} continue
        set piece [$box getBox]
        $transform apply $piece
        incr pieces

        set fed 0
        if {$net_name ne "" && [dict exists $straps $net_name]} {
          foreach strap [dict get $straps $net_name] {
            lassign $strap x1 y1 x2 y2
            if {$x1 <= [$piece xMin] && $x2 >= [$piece xMax] && $y1 >= [$piece yMin] && $y2 <= [$piece yMax]} {
              set fed 1
              break
            }
          }
        }
        if {!$fed} {
          lappend misses [list [$inst getName] [$mterm getName] [expr {$net_name eq "" ? "open" : $net_name}] \
            [microns [$piece xMin]] [microns [$piece yMin]] [microns [$piece xMax]] [microns [$piece yMax]]]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report "# instance pin net x1 y1 x2 y2 (um), M5 pieces that no M6 strap of their net crosses"
foreach miss $misses {
  puts $report [join $miss " "]
}
close $report

set counts {}
foreach miss $misses {
  dict incr counts [join [lrange $miss 0 1] " "]
}
dict for {key count} $counts {
  puts "supply_pieces: $key: $count pieces meet no M6 strap"
}
foreach miss [lrange $misses 0 4] {
  lassign $miss name pin net x1 y1 x2 y2
  puts "supply_pieces: $name/$pin on $net, $x1 $y1 to $x2 $y2 um"
}

puts "supply_pieces: [llength $misses] of $pieces M5 supply pieces of $instances partitions meet no M6 strap of their net"
if {$pieces == 0 || [llength $misses]} {
  error "supply_pieces: failed, pieces listed in $::env(REPORT)"
}
