# ============================================================================
# floorplan.tcl : ctu_port macros, keep-outs and pin plan
# ============================================================================

# ----------------------------------------------------------------------------
# Queue macros
# ----------------------------------------------------------------------------
# Two facing pairs on the PHY band, one pair for each bank. The west macro
# of a pair is MY and the east one R0, so that both pin edges face the bank
# channel. Macros are taken in name order, so bank 0 forms the west pair.
set macros [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $macro_master"] {get_full_name $cell}]]
if {[llength $macros] != 4} {
  error "floorplan: expected 4 $macro_master macros, found [llength $macros]"
}

set macro_lib    [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {double([$macro_lib getWidth]) / $dbu}]
set macro_height [expr {double([$macro_lib getHeight]) / $dbu}]

proc snap_to_site {x} {
  expr {round($x / 0.054) * 0.054}
}

# The macro pins stand 0.144 um apart on M4 and the router reaches them only
# on the M4 tracks (0.048 um pitch from the die origin). The macros stand
# where that grid meets a row edge, every 2.16 um, at or below the band.
set macro_y [expr {floor(($core_margin + $phy_band) / 2.16 + 1e-6) * 2.16}]
set west_0  [snap_to_site $core_margin]
set east_0  [snap_to_site [expr {$west_0 + $macro_width + $bank_channel}]]
set east_1  [expr {floor(($core_right - $macro_width) / 0.054) * 0.054}]
set west_1  [snap_to_site [expr {$east_1 - $bank_channel - $macro_width}]]

# Where an M5 track crosses a macro pin the router drops its via onto the
# pin, and the via's M4 cover then comes too close to the macro's supply
# rails, which run 0.024 um from the pins. Each macro is moved by less than
# a track, away from the core edge, so that its pins lie midway between two
# M5 tracks and are reached on M4 from outside.
set m5_x      [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_offset [expr {double([lindex $m5_x 0]) / $dbu}]
set m5_pitch  [expr {double([lindex $m5_x 1] - [lindex $m5_x 0]) / $dbu}]
set pin_box   [[$macro_lib findMTerm wen_in] getBBox]
set pin_inset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

proc between_tracks {x orientation direction} {
  upvar m5_offset offset m5_pitch pitch pin_inset inset macro_width width
  set centre [expr {$orientation eq "R0" ? $x + $inset : $x + $width - $inset}]
  set phase  [expr {fmod($centre - $offset, $pitch)}]
  set shift  [expr {$pitch / 2.0 - $phase}]
  if {$shift * $direction < 0} {
    set shift [expr {$shift + $direction * $pitch}]
  }
  expr {round(($x + $shift) * 1000) / 1000.0}
}

set west_0 [between_tracks $west_0 MY 1]
set east_0 [between_tracks $east_0 R0 1]
set west_1 [between_tracks $west_1 MY -1]
set east_1 [between_tracks $east_1 R0 -1]

set middle_gap [expr {$west_1 - $east_0 - $macro_width - 2 * $macro_keepout}]
if {$middle_gap < 14.0} {
  error "floorplan: rows between the pairs are [format %.2f $middle_gap] um, taps need 14"
}

set slots [list \
  [list $west_0 MY] [list $east_0 R0] \
  [list $west_1 MY] [list $east_1 R0]]

foreach macro $macros slot $slots {
  lassign $slot x orientation
  place_macro -macro_name $macro -location [list $x $macro_y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# PHY pins
# ----------------------------------------------------------------------------
# Each lane takes a quarter of the south edge, lane 0 to the west: receive
# bits in the west half of the quarter, lock and transmit bits in the east
# half. Straps break the edge into short stretches, so bits are not held in
# order inside a half.
set lane_span [expr {$die_width / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set receive  {}
  set transmit [list "phy_rx_lock\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend receive  "phy_rx_data\[[expr {32 * $lane + $bit}]\]"
    lappend transmit "phy_tx_data\[[expr {32 * $lane + $bit}]\]"
  }
  set begin  [expr {$lane * $lane_span + 0.5}]
  set middle [expr {($lane + 0.5) * $lane_span}]
  set end    [expr {($lane + 1) * $lane_span - 0.5}]
  set_io_pin_constraint -pin_names $receive  -region [format "bottom:%.3f-%.3f" $begin $middle]
  set_io_pin_constraint -pin_names $transmit -region [format "bottom:%.3f-%.3f" $middle $end]
}

# ----------------------------------------------------------------------------
# Inner edge pins
# ----------------------------------------------------------------------------
# Scheduler, hub, clock, reset and test pins face the middle column. The
# east macro stands flush with the inner edge and blocks M1 to M4, so a pin
# beside it could leave only along the 0.5 um margin. The pins stand above
# the macro band.
set inner_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match phy_* $name]} {
    lappend inner_pins $name
  }
}
set inner_bottom [expr {$macro_y + $macro_height + $macro_keepout + 0.5}]
set_io_pin_constraint -pin_names $inner_pins \
  -region [format "right:%.3f-%.3f" $inner_bottom [expr {$die_height - 0.5}]]
