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
  output logic                              release_event,
  output logic [NUM_PORTS-1:0]              fabric_error
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched in the layout, which reconnects scan_out and
  // gives scan_en and test_mode their loads.
  logic scan_unused;

  assign scan_out    = '0;
  assign scan_unused = ^{test_mode, scan_en, scan_in};

  // --------------------------------------------------------------------------
  // Release engine
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0][NUM_DOMAINS*NUM_PORTS-1:0] last_at_head;

  ctu_release u_release (
    .core_clk           (core_clk),
    .rst_n              (rst_n_q),
    .port_holds         (port_holds),
    .port_pop_valid     (port_pop_valid),
    .port_pop_domain    (port_pop_domain),
    .dom_en             (dom_en),
    .last_at_head       (last_at_head),
    .fab_out_ready      (fab_out_ready),
    .cfg_dom_active     (cfg_dom_active),
    .cfg_expect         (cfg_expect),
    .cfg_preset_valid   (cfg_preset_valid),
    .cfg_preset_domain  (cfg_preset_domain),
    .cfg_preset_cycle   (cfg_preset_cycle),
    .cfg_cycle_sel      (cfg_cycle_sel),
    .cycle_readback     (cycle_readback),
    .release_event      (release_event)
  );

  // --------------------------------------------------------------------------
  // Crossbars
  // --------------------------------------------------------------------------
  ctu_rx_xbar u_rx_xbar (
    .core_clk            (core_clk),
    .rst_n               (rst_n_q),
    .port_rx_beat_valid  (port_rx_beat_valid),
    .port_rx_beat_data   (port_rx_beat_data),
    .port_rx_beat_ready  (port_rx_beat_ready),
    .fab_out_valid       (fab_out_valid),
    .fab_out_ready       (fab_out_ready),
    .fab_out_data        (fab_out_data),
    .cfg_lane_map        (cfg_lane_map),
    .last_at_head        (last_at_head)
  );

  ctu_tx_xbar u_tx_xbar (
    .core_clk                 (core_clk),
    .rst_n                    (rst_n_q),
    .fab_in_valid             (fab_in_valid),
    .fab_in_ready             (fab_in_ready),
    .fab_in_data              (fab_in_data),
    .port_tx_beat_valid       (port_tx_beat_valid),
    .port_tx_beat_data        (port_tx_beat_data),
    .port_tx_beat_ready       (port_tx_beat_ready),
    .port_credit_avail        (port_credit_avail),
    .port_credit_take_valid   (port_credit_take_valid),
    .port_credit_take_domain  (port_credit_take_domain),
    .fabric_error             (fabric_error)
  );

endmodule
