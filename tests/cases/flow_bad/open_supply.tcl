# ============================================================================
# open_supply.tcl : one cell taken off VDD
# ============================================================================

foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL" && [$supply getNet] ne "NULL"} {
    $supply disconnect
    puts "open_supply: [$inst getName]/VDD disconnected"
    break
  }
}
