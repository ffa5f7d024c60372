# ============================================================================
# eco.tcl : ctu_port spare cells and routed repair round
# ============================================================================

if {$eco_step eq "spares"} {

  # --------------------------------------------------------------------------
  # Spare cells
  # --------------------------------------------------------------------------
  # One cluster per bank, beside the MBIST data generator: halfway between
  # the background gates that read address bit 0 and the bank's compare
  # register, as global placement left them.
  set spare_mix {NAND2x1 8 NOR2x1 6 INVx1 6 XOR2x1 4 AOI22x1 4 BUFx2 2}

  proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }

  set address_flop {}
  set compare_flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_mbist\.mbist_address\\?\[0\\?\]} $name]} {
      set address_flop $inst
    } elseif {[regexp {g_bank\\?\[([0-9]+)\\?\]\.u_mbist_bank\.compare_row} $name -> bank]} {
      lappend compare_flops [list $bank $inst]
    }
  }
  if {$address_flop eq "" || [llength $compare_flops] == 0} {
    error "spares: MBIST address or compare registers not found"
  }

  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set address_net NULL
  foreach iterm [$address_flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set address_net [$iterm getNet]
    }
  }
  foreach iterm [$address_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne $macro_master} {
      lassign [inst_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$loads == 0} {
    error "spares: address bit 0 of the MBIST engine has no logic loads"
  }
  set generator [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]

  set spare_sites {}
  foreach entry [lsort -integer -index 0 $compare_flops] {
    lassign [inst_centre [lindex $entry 1]] x y
    lappend spare_sites [list [expr {($x + [lindex $generator 0]) / 2.0}] [expr {($y + [lindex $generator 1]) / 2.0}]]
  }

  # Clusters that would overlap are set side by side, 8 um apart.
  if {[llength $spare_sites] == 2} {
    lassign $spare_sites first second
    if {abs([lindex $first 0] - [lindex $second 0]) < 8.0 && abs([lindex $first 1] - [lindex $second 1]) < 4.0} {
      set middle [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
      set spare_sites [list [list [expr {$middle - 4.0}] [lindex $first 1]] [list [expr {$middle + 4.0}] [lindex $second 1]]]
    }
  }
  puts [format "spares: generator at %.1f %.1f um, sites %s" {*}$generator $spare_sites]

  source $flow/common/spares.tcl

} else {

  # --------------------------------------------------------------------------
  # Routed round
  # --------------------------------------------------------------------------
  source $flow/common/eco_round.tcl

}
