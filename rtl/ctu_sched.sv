// ============================================================================
// ctu_sched.sv : scheduler partition, release engine and crossbars
// ============================================================================
module ctu_sched
  import ctu_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out,

  // Fabric
  input  logic [3:0]                        fab_in_valid,
  output logic [3:0]                        fab_in_ready,
  input  logic [511:0]                      fab_in_data,
  output logic [3:0]                        fab_out_valid,
  input  logic [3:0]                        fab_out_ready,
  output logic [511:0]                      fab_out_data,
  output logic [NUM_DOMAINS-1:0]            dom_en,

  // Ports, port P at [P*W +: W]
  input  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_holds,
  output logic [NUM_PORTS-1:0]              port_pop_valid,
  output logic [NUM_PORTS*4-1:0]            port_pop_domain,
  input  logic [NUM_PORTS-1:0]              port_rx_beat_valid,
  input  logic [NUM_PORTS*128-1:0]          port_rx_beat_data,
  output logic [NUM_PORTS-1:0]              port_rx_beat_ready,
  output logic [NUM_PORTS-1:0]              port_tx_beat_valid,
  output logic [NUM_PORTS*128-1:0]          port_tx_beat_data,
  input  logic [NUM_PORTS-1:0]              port_tx_beat_ready,
  input  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_credit_avail,
  output logic [NUM_PORTS-1:0]              port_credit_take_valid,
  output logic [NUM_PORTS*4-1:0]            port_credit_take_domain,

  // Configuration and status
  input  logic [NUM_DOMAINS-1:0]            cfg_dom_active,
  input  logic [NUM_DOMAINS*4-1:0]          cfg_expect,
  input  logic [7:0]                        cfg_lane_map,
  input  logic                              cfg_preset_valid,
  input  logic [3:0]                        cfg_preset_domain,
  input  logic [15:0]                       cfg_preset_cycle,
  input  logic [3:0]                        cfg_cycle_sel,
  output logic [15:0]                       cycle_readback,
  output logic                              release_event
);
endmodule
