# ============================================================================
# clock.tcl : ctu_sched clock tree and insertion delay
# ============================================================================

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so it is estimated with M5 values. Leaf clusters of 32 sinks
# within 60 um keep the tree short, as in the port.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 32 \
  -sink_clustering_max_diameter 60 \
  {*}$::env(CTS_TOOL_ARGS)

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Paths between partitions see the difference of the two insertion delays
# as skew, and the top leaves 20 ps for it. The scheduler has fewer sinks
# and a shorter tree than the port, so buffers are put between its clock
# pin and the root of the tree until its mean arrival at the slow corner is
# within half a stage (and at most 10 ps) of the port's.
set port_report [file join [file dirname $build] ctu_port cts.rpt]
set handle [open $port_report]
if {![regexp {clock_latency_slow_ps\s+(\S+)} [read $handle] -> port_latency]} {
  error "clock: no slow corner latency in $port_report"
}
close $handle

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set own_latency [mean_clock_arrival $clock_port slow]
puts [format "clock: tree %.1f ps here, %.1f ps in the port" $own_latency $port_latency]

set pin_box [[$block findBTerm $clock_port] getBBox]
set delay_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set delay_y [expr {[$pin_box yMax] / double($dbu) + 2.0}]

set stage_delay 0.0
set delay_stages 0
while {$port_latency - $own_latency > max(5.0, $stage_delay / 2.0)} {
  insert_buffer -net [get_nets -of_objects [get_ports $clock_port]] -buffer_cell $clock_delay_cell \
    -location [list $delay_x $delay_y] -buffer_name clock_delay -net_name clock_delay_net
  estimate_parasitics -placement
  set latency [mean_clock_arrival $clock_port slow]
  set stage_delay [expr {$latency - $own_latency}]
  set own_latency $latency
  incr delay_stages
  if {$delay_stages > 12} {
    error "clock: insertion delay not matched after $delay_stages stages"
  }
}
puts [format "clock: %d delay stages, %.1f ps here, %.1f ps in the port" $delay_stages $own_latency $port_latency]
