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

set macro_y [expr {$core_margin + $phy_band}]
set west_0  [snap_to_site $core_margin]
set east_0  [snap_to_site [expr {$west_0 + $macro_width + $bank_channel}]]
set east_1  [expr {floor(($core_right - $macro_width) / 0.054) * 0.054}]
set west_1  [snap_to_site [expr {$east_1 - $bank_channel - $macro_width}]]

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
# Scheduler, hub, clock, reset and test pins face the middle column.
set inner_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match phy_* $name]} {
    lappend inner_pins $name
  }
}
set_io_pin_constraint -pin_names $inner_pins -region right:*
