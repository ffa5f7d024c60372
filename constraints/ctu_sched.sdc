# ============================================================================
# ctu_sched.sdc : scheduler partition constraints, func and shift modes
# ============================================================================
# Units are ps and fF. The mode comes from SIGNOFF_MODE (func or shift).

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Functional timing holds the scan controls low. Shift holds scan_en and
# test_mode high, which opens every clock gate, so only the chains are timed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Fabric interface
# ----------------------------------------------------------------------------
# 450 ps (dom_en 550 ps) at the die pins plus 30 ps for the top-level port
# buffer and the wire from the north pins.
set fabric_budget 480
set enable_budget 580

set fabric_inputs  [get_ports {fab_in_valid[*] fab_in_data[*] fab_out_ready[*]}]
set fabric_outputs [get_ports {fab_in_ready[*] fab_out_valid[*] fab_out_data[*]}]

set_input_delay  {*}$outside -max $fabric_budget $fabric_inputs

# fab_out_ready also ends the delivery wait in the pick. At the top the die
# budget counts from the reference register's late arrival and this
# partition captures at its early one, about 60 ps apart under 5% OCV on the
# 0.6 ns insertion delay at SS, so it gets 450 + 30 + 60 ps.
set_input_delay  {*}$outside -max 540 [get_ports {fab_out_ready[*]}]
set_output_delay {*}$outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$outside -min 0              $fabric_outputs

set_output_delay {*}$outside -max $enable_budget [get_ports {dom_en[*]}]
set_output_delay {*}$outside -min 0              [get_ports {dom_en[*]}]

# ----------------------------------------------------------------------------
# Port and hub interfaces
# ----------------------------------------------------------------------------
# Inputs arrive after 20% in the launching partition and 20% of top-level
# wire. Outputs leave 80% of the cycle to the wire and the capturing side.
set partition_in  [expr {0.4 * $period}]
set partition_out [expr {0.8 * $period}]

set partition_inputs [get_ports {
  rst_n
  port_rx_beat_valid[*] port_rx_beat_data[*]
  port_tx_beat_ready[*]
  port_credit_avail[*]
  cfg_dom_active[*] cfg_expect[*] cfg_lane_map[*]
  cfg_preset_valid cfg_preset_domain[*] cfg_preset_cycle[*] cfg_cycle_sel[*]
}]
set partition_outputs [get_ports {
  port_rx_beat_ready[*]
  port_tx_beat_valid[*] port_tx_beat_data[*]
  port_credit_take_valid[*] port_credit_take_domain[*]
  cycle_readback[*] release_event fabric_error[*]
}]

set_input_delay  {*}$outside -max $partition_in  $partition_inputs
set_output_delay {*}$outside -max $partition_out $partition_outputs

# Release path: 120 ps in the port and 110 ps of wire from the farthest port.
set_input_delay {*}$outside -max 230 [get_ports {port_holds[*]}]

# Pops leave the decision register through the port select, one cycle ahead
# of dom_en: 300 ps here, 200 ps of wire and 500 ps in the port.
set_output_delay {*}$outside -max 700 [get_ports {port_pop_valid[*] port_pop_domain[*]}]

# ----------------------------------------------------------------------------
# Minimum budgets, derived by scripts/partition_budgets.py
# ----------------------------------------------------------------------------
# Written by make partition-budgets from the fast views. Each figure is
# the bus minimum over every bit and partition copy. Outputs into the
# other partition get a negative -min, so that their own hold check
# demands the arrival that the receiver's budget assumes.

# Inputs
# port_rx_beat_valid: ctu_port arc 176.1 at 0.95, insertion 128.9, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min 9    [get_ports {port_rx_beat_valid[*]}]
# port_rx_beat_data: ctu_port arc 158.5 at 0.95, insertion 128.9, top derate 11, 3 tied bits, clock 10, uncertainty 8
set_input_delay  {*}$outside -min -8   [get_ports {port_rx_beat_data[*]}]
# port_tx_beat_ready: ctu_port arc 162.0 at 0.95, insertion 128.9, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min -4   [get_ports {port_tx_beat_ready[*]}]
# port_credit_avail: ctu_port arc 172.5 at 0.95, insertion 128.9, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min 5    [get_ports {port_credit_avail[*]}]
# port_holds: ctu_port arc 145.6 at 0.95, insertion 128.9, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min -20  [get_ports {port_holds[*]}]
# Hub: DFFHQNx1_ASAP7_75t_SL 22.3, BUFx6f_ASAP7_75t_SL 8.7, top derate 11, clock 20, uncertainty 8
set_input_delay  {*}$outside -min -9   [get_ports {rst_n cfg_dom_active[*] cfg_expect[*] cfg_lane_map[*] cfg_preset_valid cfg_preset_domain[*] cfg_preset_cycle[*] cfg_cycle_sel[*]}]
# Die pins: budget 0, BUFx4_ASAP7_75t_R 17.9 at 0.95, clock 35, uncertainty 8
set_input_delay  {*}$outside -min -26  [get_ports {fab_in_valid[*] fab_in_data[*] fab_out_ready[*]}]

# Outputs into the other partition
# port_pop_valid: ctu_port pop_valid budget 14, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -27  [get_ports {port_pop_valid[*]}]
# port_pop_domain: ctu_port pop_domain budget 16, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -29  [get_ports {port_pop_domain[*]}]
# port_rx_beat_ready: ctu_port rx_beat_ready budget -2, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -11  [get_ports {port_rx_beat_ready[*]}]
# port_tx_beat_valid: ctu_port tx_beat_valid budget 0, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -13  [get_ports {port_tx_beat_valid[*]}]
# port_tx_beat_data: ctu_port tx_beat_data budget -7, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -6   [get_ports {port_tx_beat_data[*]}]
# port_credit_take_valid: ctu_port credit_take_valid budget -3, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -10  [get_ports {port_credit_take_valid[*]}]
# port_credit_take_domain: ctu_port credit_take_domain budget -7, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -6   [get_ports {port_credit_take_domain[*]}]

# Outputs into the hub, timed at the top on this view
set_output_delay {*}$outside -min 0    [get_ports {cycle_readback[*] release_event fabric_error[*]}]
# End of derived budgets

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_budget [expr {0.4 * $period}]

set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]

set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
