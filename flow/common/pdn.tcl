# ============================================================================
# pdn.tcl : partition power grid, M1 to M5
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M5 straps are the partition's supply pins. The top joins them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch $strap_pitch_m3 -offset 1.0
add_pdn_stripe -grid core -layer M4 -width 0.120 -spacing 0.072 -pitch $strap_pitch_m4 -offset 2.0
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch_m5 -offset 1.5

# Beside a macro the M3 strap that would fall on it is missing, and the rows
# between the macro's keep-out and the next strap can reach M5 only through
# that strap wherever an M4 strap of the other rail lies over the row and
# blocks the via stack. One row there fed from 9 um away read 0.95% of drop
# against the 0.5% budget. A pair of M3 straps is added in the first gap
# between M5 strap pairs outside each macro edge that lies more than half an
# M3 pitch from the next M3 strap.
if {[info exists macro_master]} {
  set grid_dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set core_left  [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $grid_dbu}]
  set core_width [expr {double([[[ord::get_db_block] getCoreArea] xMax]) / $grid_dbu - $core_left}]
  set m3_first  1.0
  set m5_first  1.5
  set m5_pair   0.192
  set extra_m3  {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box   [$inst getBBox]
    set left  [expr {double([$box xMin]) / $grid_dbu - $macro_keepout - $core_left}]
    set right [expr {double([$box xMax]) / $grid_dbu + $macro_keepout - $core_left}]
    foreach {edge side} [list $left -1 $right 1] {
      if {$edge <= $strap_pitch_m5 || $edge >= $core_width - $strap_pitch_m5} continue
      if {$side > 0} {
        set strap [expr {$m3_first + ceil(($edge - $m3_first) / $strap_pitch_m3) * $strap_pitch_m3}]
      } else {
        set strap [expr {$m3_first + floor(($edge - $m3_first) / $strap_pitch_m3) * $strap_pitch_m3}]
      }
      if {abs($strap - $edge) <= $strap_pitch_m3 / 2.0} continue
      if {$side > 0} {
        set pair [expr {$m5_first + ceil(($edge - $m5_first) / $strap_pitch_m5) * $strap_pitch_m5}]
        set gap  [expr {($pair - $strap_pitch_m5 + $m5_pair + $pair) / 2.0}]
        if {$gap < $edge} {
          set gap [expr {$gap + $strap_pitch_m5}]
        }
      } else {
        set pair [expr {$m5_first + floor(($edge - $m5_first) / $strap_pitch_m5) * $strap_pitch_m5}]
        set gap  [expr {($pair + $m5_pair + $pair + $strap_pitch_m5) / 2.0}]
        if {$gap > $edge} {
          set gap [expr {$gap - $strap_pitch_m5}]
        }
      }
      lappend extra_m3 [expr {round(($gap - 0.09) / 0.054) * 0.054}]
    }
  }
  foreach offset [lsort -real -unique $extra_m3] {
    puts [format "pdn: M3 strap pair added at %.3f um from the core edge" $offset]
    add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch $strap_pitch_m3 -offset $offset \
      -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# A V3 cut carries 17 ohm, and with the M3 and M4 straps 10.8 um apart each
# crossing fed some 0.7 mA, 13 mV in all against a budget of 3.5 mV. A via
# stack from each rail to each M5 strap it crosses, every 0.54 um along the
# strap, carries some 20 uA instead.
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros block M1 to M4, so the M5 straps cross them and drop onto
# their M4 supply pins.
if {[info exists macro_master]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -orient {R0 MY} -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen
