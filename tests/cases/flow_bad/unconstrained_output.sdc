# ============================================================================
# unconstrained_output.sdc : port constraints with one output left open
# ============================================================================

source constraints/ctu_port.sdc

unset_output_delay -clock core_clk [get_ports mbist_fail]
