# ============================================================================
# clock.tcl : ctu_port clock tree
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
