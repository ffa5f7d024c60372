# ============================================================================
# hold_cells.tcl : delay cells for hold repair
# ============================================================================

# The dont-use list bars every "xp" cell, which keeps repair off the weak
# logic variants (xp33) but bars the kit's hold cells too. Hold repair then
# padded with chains of BUFx2 and BUFx4, 13 to 22 ps a cell at FF: 2,765
# hold buffers on 1,612 ends in the scheduler. Repair inserts the smallest
# buffer it may use and sizes it up, so the set of hold cells decides both
# the count and how far an end is padded past its need:
# - HB1xp67 to HB4xp67 freed: chains of HB1xp67 (12 ps), and the port grew
#   by 76 cells;
# - HB2xp67 to HB4xp67: few cells, but padding past the need cost the port's
#   tx_beat_data inputs 50 ps of setup at SS, which the top paid back in
#   more repeaters on the beat buses;
# - HB3xp67 and HB4xp67 (26 and 34 ps at FF, 1.2 and 1.4 times the area of
#   a BUFx2): repair starts from a BUFx2 and sizes an end up to one of them
#   where one cell serves. Fewest cells in every level (run record
#   "Release 1.3", section 5).
# They are freed for hold repair alone; every other step keeps the bar.
set ::hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {args} {
  unset_dont_use $::hold_cells
  set status [catch {repair_timing -hold {*}$args} result options]
  set_dont_use $::hold_cells
  return -options $options $result
}
