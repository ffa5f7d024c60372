# ============================================================================
# clock.tcl : ctu_port clock tree
# ============================================================================

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so it is estimated with M5 values. Leaf clusters of 32 sinks
# within 60 um keep the tree to five levels, where 24 within 40 um gave up
# to eight and 50 ps more insertion delay.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 32 \
  -sink_clustering_max_diameter 60 \
  {*}$::env(CTS_TOOL_ARGS)

# ----------------------------------------------------------------------------
# Release path registers
# ----------------------------------------------------------------------------
# holds has 120 ps inside the port, and the 5% derates on a tree of some
# 250 ps take about 25 ps of it. Its registers are therefore taken off their
# leaf buffer and clocked from the net that feeds it, about 40 ps ahead of
# the other registers, which stays inside the skew that sign-off allows at
# port registers. Hold at the port is then short by a few ps, which the
# sizing in port_windows.tcl makes up.
foreach bterm [$block getBTerms] {
  if {![string match {holds\[*\]} [$bterm getName]]} continue
  set driver NULL
  set net [$bterm getNet]
  for {set depth 0} {$depth < 2 && $driver eq "NULL"} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set driver $inst
      } else {
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  if {$driver eq "NULL"} {
    error "clock: no register behind [$bterm getName]"
  }

  set clock_pin [$driver findITerm CLK]
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $feed
  puts "clock: [$driver getName] moved from [$leaf_buffer getName] to [$feed getName]"
}
