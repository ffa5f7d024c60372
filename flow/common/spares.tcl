# ============================================================================
# spares.tcl : tied-off spare gate clusters
# ============================================================================

# Each cluster gets its own tie cell. Inputs are tied low, outputs stay open,
# and cells and tie nets are dont_touch, so repair leaves them alone.
set cluster 0
foreach site $spare_sites {
  lassign $site centre_x centre_y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_tie_$cluster"]
  set tie_net [odb::dbNet_create $block "spare_low_$cluster"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set count 0
  foreach {cell number} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    for {set copy 0} {$copy < $number} {incr copy} {
      set spare [odb::dbInst_create $block $master "spare_${cluster}_${count}"]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      set column [expr {$count % 6}]
      set row    [expr {$count / 6}]
      set x [expr {$centre_x + ($column - 3) * 1.08}]
      set y [expr {$centre_y + ($row - 2) * 0.54}]
      $spare setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $spare setPlacementStatus PLACED
      $spare setDoNotTouch 1
      incr count
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}

global_connect

puts "spares: $cluster clusters of [expr {[tcl::mathop::+ {*}[dict values $spare_mix]]}] cells"
