# ============================================================================
# ctu_port.sdc : port partition constraints, func and shift modes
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

# The queue macros have a typical view only, so they get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Functional timing with MBIST holds the scan controls low. Shift holds
# scan_en and test_mode high, which bypasses the synchronizers and opens
# every clock gate, so only the chains are timed.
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
# PHY interface
# ----------------------------------------------------------------------------
# 350 ps at the die pins plus the short wire across the south channel.
# Inputs also pass the top's hold buffer at the die pin, up to 85 ps at SS.
set phy_budget       380
set phy_input_budget 440

set phy_inputs  [get_ports {phy_rx_data[*] phy_rx_lock[*]}]
set phy_outputs [get_ports {phy_tx_data[*]}]

set_input_delay  {*}$outside -max $phy_input_budget $phy_inputs
set_output_delay {*}$outside -max $phy_budget $phy_outputs
set_output_delay {*}$outside -min 0           $phy_outputs

# ----------------------------------------------------------------------------
# Scheduler and hub interfaces
# ----------------------------------------------------------------------------
# Inputs arrive after 20% in the launching partition and 20% of top-level
# wire. Outputs leave 80% of the cycle to the wire and the capturing side.
set partition_in  [expr {0.4 * $period}]
set partition_out [expr {0.8 * $period}]

set partition_inputs [get_ports {
  rst_n
  rx_beat_ready
  tx_beat_valid tx_beat_data[*]
  credit_take_valid credit_take_domain[*]
  cfg_preset_valid cfg_preset_domain[*] cfg_preset_cycle[*] cfg_retrain
  mbist_start
}]
set partition_outputs [get_ports {
  rx_beat_valid rx_beat_data[*]
  tx_beat_ready
  credit_avail[*]
  link_up link_error seq_halt[*] events[*]
  mbist_done mbist_fail
}]

set_input_delay  {*}$outside -max $partition_in  $partition_inputs
set_output_delay {*}$outside -max $partition_out $partition_outputs

# Release path: holds leaves with 120 ps spent inside the port.
set_output_delay {*}$outside -max [expr {$period - 120}] [get_ports {holds[*]}]

# Pops come from the scheduler's decision register through its port select:
# 300 ps there and 200 ps of wire.
set_input_delay {*}$outside -max 500 [get_ports {pop_valid pop_domain[*]}]

# ----------------------------------------------------------------------------
# Minimum budgets, derived by scripts/partition_budgets.py
# ----------------------------------------------------------------------------
# Written by make partition-budgets from the fast views. Each figure is
# the bus minimum over every bit and partition copy. Outputs into the
# other partition get a negative -min, so that their own hold check
# demands the arrival that the receiver's budget assumes.

# Inputs
# pop_valid: ctu_sched arc 189.9 at 0.95, insertion 137.0, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min 14   [get_ports {pop_valid}]
# pop_domain: ctu_sched arc 191.7 at 0.95, insertion 137.0, top derate 11, 8 tied bits, clock 10, uncertainty 8
set_input_delay  {*}$outside -min 16   [get_ports {pop_domain[*]}]
# rx_beat_ready: ctu_sched arc 173.3 at 0.95, insertion 137.0, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min -2   [get_ports {rx_beat_ready}]
# tx_beat_valid: ctu_sched arc 175.0 at 0.95, insertion 137.0, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min 0    [get_ports {tx_beat_valid}]
# tx_beat_data: ctu_sched arc 167.7 at 0.95, insertion 137.0, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min -7   [get_ports {tx_beat_data[*]}]
# credit_take_valid: ctu_sched arc 172.5 at 0.95, insertion 137.0, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min -3   [get_ports {credit_take_valid}]
# credit_take_domain: ctu_sched arc 168.1 at 0.95, insertion 137.0, top derate 11, clock 10, uncertainty 8
set_input_delay  {*}$outside -min -7   [get_ports {credit_take_domain[*]}]
# Hub: DFFHQNx1_ASAP7_75t_SL 22.3, BUFx6f_ASAP7_75t_SL 8.7, top derate 11, clock 20, uncertainty 8
set_input_delay  {*}$outside -min -9   [get_ports {rst_n cfg_preset_valid cfg_preset_domain[*] cfg_preset_cycle[*] cfg_retrain mbist_start}]
# Die pins: budget 0, HB4xp67_ASAP7_75t_R 33.8 at 0.95, clock 35, uncertainty 8
set_input_delay  {*}$outside -min -11  [get_ports {phy_rx_data[*] phy_rx_lock[*]}]

# Outputs into the other partition
# rx_beat_valid: ctu_sched port_rx_beat_valid budget 9, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -22  [get_ports {rx_beat_valid}]
# rx_beat_data: ctu_sched port_rx_beat_data budget -8, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -5   [get_ports {rx_beat_data[*]}]
# tx_beat_ready: ctu_sched port_tx_beat_ready budget -4, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -9   [get_ports {tx_beat_ready}]
# credit_avail: ctu_sched port_credit_avail budget 5, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min -18  [get_ports {credit_avail[*]}]
# holds: ctu_sched port_holds budget -20, clock 10, top derate 11, less uncertainty 8
set_output_delay {*}$outside -min 7    [get_ports {holds[*]}]

# Outputs into the hub, timed at the top on this view
set_output_delay {*}$outside -min 0    [get_ports {link_up link_error seq_halt[*] events[*] mbist_done mbist_fail}]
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
