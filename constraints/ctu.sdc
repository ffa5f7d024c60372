# ============================================================================
# ctu.sdc : top-level constraints, func and shift modes
# ============================================================================
# Units are ps and fF. The mode comes from SIGNOFF_MODE (func or shift).

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
set apb_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue macros have a typical view only and get 10% both ways. They are
# loaded only where the ports are timed flat, so the derate is conditional.
# The partitions' own views cover SS, TT and FF and keep the 5% above.
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Functional timing, MBIST included, holds both scan controls low. Shift
# holds them high, which bypasses the reset synchronizers and opens every
# clock gate, so only the chains are timed.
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

set_load 4  [all_outputs]
set_load 10 [get_ports {fab_in_ready[*] fab_out_valid[*] fab_out_data[*] dom_en[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_pclk]

# ----------------------------------------------------------------------------
# core_clk: PHY interface
# ----------------------------------------------------------------------------
set phy_budget 350

set phy_inputs  [get_ports {phy*_rx_data[*] phy*_rx_lock[*]}]
set phy_outputs [get_ports {phy*_tx_data[*]}]

set_input_delay  {*}$core_outside -max $phy_budget $phy_inputs
set_input_delay  {*}$core_outside -min 0           $phy_inputs
set_output_delay {*}$core_outside -max $phy_budget $phy_outputs
set_output_delay {*}$core_outside -min 0           $phy_outputs

# ----------------------------------------------------------------------------
# core_clk: fabric interface
# ----------------------------------------------------------------------------
set fabric_budget 450
set enable_budget 550

set fabric_inputs  [get_ports {fab_in_valid[*] fab_in_data[*] fab_out_ready[*]}]
set fabric_outputs [get_ports {fab_in_ready[*] fab_out_valid[*] fab_out_data[*]}]

set_input_delay  {*}$core_outside -max $fabric_budget $fabric_inputs
set_input_delay  {*}$core_outside -min 0              $fabric_inputs
set_output_delay {*}$core_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_outside -min 0              $fabric_outputs

set_output_delay {*}$core_outside -max $enable_budget [get_ports {dom_en[*]}]
set_output_delay {*}$core_outside -min 0              [get_ports {dom_en[*]}]

# ----------------------------------------------------------------------------
# apb_pclk: APB and interrupt
# ----------------------------------------------------------------------------
set apb_budget 5000

set apb_inputs [get_ports {
  apb_psel apb_penable apb_pwrite
  apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain 20 runs on apb_pclk, every other chain on core_clk.
set apb_scan_in  [get_ports {scan_in[20]}]
set apb_scan_out [get_ports {scan_out[20]}]

set core_scan_in {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne {scan_in[20]}} {
    lappend core_scan_in $port
  }
}
set core_scan_out {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne {scan_out[20]}} {
    lappend core_scan_out $port
  }
}

set core_scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget  [expr {0.4 * $apb_period}]

set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0                 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0                 $core_scan_out

set_input_delay  {*}$apb_outside -max $apb_scan_budget $apb_scan_in
set_input_delay  {*}$apb_outside -min 0                $apb_scan_in
set_output_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0                $apb_scan_out

# ----------------------------------------------------------------------------
# Constant partition pins
# ----------------------------------------------------------------------------
# Bit 127 of every receive beat is zero by the beat format, and each port
# ties it low. The port's view has no arc for a constant, which would leave
# the scheduler's inputs for these bits without a launch, so the constant
# is stated where they enter.
set_case_analysis 0 [get_pins {
  u_sched/port_rx_beat_data[127] u_sched/port_rx_beat_data[255]
  u_sched/port_rx_beat_data[383] u_sched/port_rx_beat_data[511]
}]

# At NUM_DOMAINS = 4 the upper two bits of each pop domain are zero, and the
# scheduler ties them, so the same holds where they enter the ports.
set_case_analysis 0 [get_pins {
  u_port0/pop_domain[2] u_port0/pop_domain[3] u_port1/pop_domain[2] u_port1/pop_domain[3]
  u_port2/pop_domain[2] u_port2/pop_domain[3] u_port3/pop_domain[2] u_port3/pop_domain[3]
}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {core_rst_n apb_presetn}]
set crossing_bound [expr {min($core_period, $apb_period)}]

# core_rst_n and apb_presetn assert the reset synchronizers asynchronously
# and carry no clock. Assertion also passes the synchronizers' clear arcs
# into every register with a synchronous reset, which takes the reset at
# its next edge or the one after, so each path is bounded to two periods
# of the faster clock. Hold is not checked, because the synchronizers
# release the reset on their own clock.
set_max_delay -ignore_clock_latency [expr {2 * $crossing_bound}] -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and apb_pclk
# ----------------------------------------------------------------------------
# The APB request and its fields, and the acknowledge with the read data,
# cross through two-flop synchronizers. The fields are held from before the
# request rises until after the acknowledge falls, so each path needs only
# to arrive within one period of the faster clock, which keeps the bits
# within one cycle of each other. Hold is not checked, because the
# capturing flop sees an unrelated edge.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
