# ============================================================================
# eco.tcl : ctu_sched spare cells and routed repair round
# ============================================================================

if {$eco_step eq "spares"} {

  # --------------------------------------------------------------------------
  # Spare cells
  # --------------------------------------------------------------------------
  # One cluster in the middle of the core, where the release engine sits
  # between the four port interfaces.
  set spare_mix {NAND2x1 8 NOR2x1 6 INVx1 6 XOR2x1 4 AOI22x1 4 BUFx2 2}

  set core [$block getCoreArea]
  set spare_sites [list [list \
    [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
    [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]]

  source $flow/common/spares.tcl

} else {

  # --------------------------------------------------------------------------
  # Insertion delay on extracted wires
  # --------------------------------------------------------------------------
  # The tree stage matched the delay chain at the clock pin to the port's
  # estimated insertion delay, and estimates miss the two trees by different
  # amounts. On extracted wires the chain first gains or loses whole stages,
  # then its buffers are resized, until the mean arrival is within 5 ps of
  # the port's final one.
  set port_report [file join [file dirname $build] ctu_port final.rpt]
  set handle [open $port_report]
  if {![regexp {clock_latency_slow_ps\s+(\S+)} [read $handle] -> ::port_latency]} {
    error "eco: no slow corner latency in $port_report"
  }
  close $handle

  proc delay_chain {} {
    set chain {}
    foreach pin [get_pins clock_delay*/Y] {
      lappend chain [list [get_property $pin arrival_max_rise] [get_cells -of_objects $pin]]
    }
    lsort -real -index 0 $chain
  }

  # A stage's delay is read from its own pins, so that a chain of one
  # stage gives it too.
  set chain [delay_chain]
  if {[llength $chain] < 1} {
    error "eco: the clock delay chain has no stage"
  }
  set total_delay 0.0
  foreach entry $chain {
    set cell [get_full_name [lindex $entry 1]]
    set total_delay [expr {$total_delay + [lindex $entry 0] - [get_property [get_pins $cell/A] arrival_max_rise]}]
  }
  set ::stage_delay [expr {$total_delay / [llength $chain]}]
  set ::own_latency [mean_clock_arrival $clock_port slow]
  set ::latency_gap [expr {$::port_latency - $::own_latency}]
  set ::stage_change [expr {round($::latency_gap / $::stage_delay)}]
  puts [format "eco: insertion %.1f ps here, %.1f ps in the port, %.1f ps a stage, %+d stages" \
    $::own_latency $::port_latency $::stage_delay $::stage_change]

  proc eco_wanted {} {
    expr {abs($::latency_gap) > 5.0}
  }

  proc eco_edits {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [[$block findBTerm $::clock_port] getNet]

    # Whole stages, next to the clock pin
    for {set stage 0} {$stage < -$::stage_change} {incr stage} {
      set first [$block findInst [get_full_name [lindex [delay_chain] 0 1]]]
      set out_net [[$first findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $clock_net
        }
      }
      odb::dbInst_destroy $first
      odb::dbNet_destroy $out_net
    }
    set pin_box [[$block findBTerm $::clock_port] getBBox]
    for {set stage 0} {$stage < $::stage_change} {incr stage} {
      insert_buffer -net [get_nets [$clock_net getName]] -buffer_cell $::clock_delay_cell \
        -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMax] / double($dbu) + 2.0}]] \
        -buffer_name clock_delay -net_name clock_delay_net
    }
    set remaining [expr {$::latency_gap - $::stage_change * $::stage_delay}]

    # Resizing. The tree below the chain is unchanged, so a change of the
    # chain's late arrival moves the mean (midway between early and late)
    # by 0.95 of it.
    foreach entry [delay_chain] {
      set cell [lindex $entry 1]
      set end_pin [get_pins [get_full_name [lindex [delay_chain] end 1]]/Y]
      set start [get_property $end_pin arrival_max_rise]
      set best [get_property $cell ref_name]
      set best_error [expr {abs($remaining)}]
      set best_shift 0.0
      foreach vt {R L SL} {
        foreach drive {2 3 4 4f 5 6f 8 10 12 12f 16f} {
          set candidate BUFx${drive}_ASAP7_75t_$vt
          if {[llength [get_lib_cells -quiet */$candidate]] == 0} continue
          replace_cell $cell $candidate
          set shift [expr {0.95 * ([get_property $end_pin arrival_max_rise] - $start)}]
          if {abs($remaining - $shift) < $best_error} {
            set best $candidate
            set best_error [expr {abs($remaining - $shift)}]
            set best_shift $shift
          }
        }
      }
      replace_cell $cell $best
      set remaining [expr {$remaining - $best_shift}]
    }
    puts [format "eco: chain of %d stages, %.1f ps left to the port's insertion delay" [llength [delay_chain]] $remaining]
  }

  # --------------------------------------------------------------------------
  # Routed round
  # --------------------------------------------------------------------------
  source $flow/common/eco_round.tcl

}
