// ============================================================================
// ctu_port.sv : port partition, one PHY link
// ============================================================================
module ctu_port
  import ctu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // PHY
  input  logic [127:0]            phy_rx_data,
  input  logic [3:0]              phy_rx_lock,
  output logic [127:0]            phy_tx_data,

  // Release
  output logic [NUM_DOMAINS-1:0]  holds,
  input  logic                    pop_valid,
  input  logic [3:0]              pop_domain,

  // Receive beats toward the fabric
  output logic                    rx_beat_valid,
  output logic [127:0]            rx_beat_data,
  input  logic                    rx_beat_ready,

  // Transmit beats from the fabric
  input  logic                    tx_beat_valid,
  input  logic [127:0]            tx_beat_data,
  output logic                    tx_beat_ready,
  output logic [NUM_DOMAINS-1:0]  credit_avail,
  input  logic                    credit_take_valid,
  input  logic [3:0]              credit_take_domain,

  // Configuration and status
  input  logic                    cfg_preset_valid,
  input  logic [3:0]              cfg_preset_domain,
  input  logic [15:0]             cfg_preset_cycle,
  input  logic                    cfg_retrain,
  output logic                    link_up,
  output logic                    link_error,
  output logic [NUM_DOMAINS-1:0]  seq_halt,
  output logic [NUM_EVENTS-1:0]   events,

  // MBIST
  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic                    mbist_fail
);
endmodule
