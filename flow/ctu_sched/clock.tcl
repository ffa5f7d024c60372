# ============================================================================
# clock.tcl : ctu_sched clock tree
# ============================================================================

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so it is estimated with M5 values.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  {*}$::env(CTS_TOOL_ARGS)

# Insertion delay against the port's. Paths between partitions see the
# difference as skew, and the top leaves 20 ps for it.
set port_report [file join [file dirname $build] ctu_port cts.rpt]
if {[file exists $port_report]} {
  set handle [open $port_report]
  regexp {clock_latency_ps\s+(\S+)} [read $handle] -> port_latency
  close $handle
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set own_latency [mean_clock_arrival core_clk]
  puts [format "clock: insertion %.1f ps here, %.1f ps in the port" $own_latency $port_latency]
}
