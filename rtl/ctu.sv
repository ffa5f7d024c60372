// ============================================================================
// ctu.sv : Incheon-CTU top level
// ============================================================================
module ctu
  import ctu_pkg::*;
(
  // Clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    apb_pclk,
  input  logic                    apb_presetn,

  // PHY
  input  logic [127:0]            phy0_rx_data,
  input  logic [3:0]              phy0_rx_lock,
  output logic [127:0]            phy0_tx_data,
  input  logic [127:0]            phy1_rx_data,
  input  logic [3:0]              phy1_rx_lock,
  output logic [127:0]            phy1_tx_data,
  input  logic [127:0]            phy2_rx_data,
  input  logic [3:0]              phy2_rx_lock,
  output logic [127:0]            phy2_tx_data,
  input  logic [127:0]            phy3_rx_data,
  input  logic [3:0]              phy3_rx_lock,
  output logic [127:0]            phy3_tx_data,

  // Fabric
  input  logic [3:0]              fab_in_valid,
  output logic [3:0]              fab_in_ready,
  input  logic [511:0]            fab_in_data,
  output logic [3:0]              fab_out_valid,
  input  logic [3:0]              fab_out_ready,
  output logic [511:0]            fab_out_data,
  output logic [NUM_DOMAINS-1:0]  dom_en,

  // APB4
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  input  logic [2:0]              apb_pprot,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    irq,

  // Test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [22:0]             scan_in,
  output logic [22:0]             scan_out
);

  // ----------------------------------------------------------------------------
  // Hub to partition nets
  // ----------------------------------------------------------------------------
  logic                              rst_n;
  logic                              partition_test_mode;
  logic                              partition_scan_en;
  logic [NUM_DOMAINS-1:0]            cfg_dom_active;
  logic [NUM_DOMAINS*4-1:0]          cfg_expect;
  logic [7:0]                        cfg_lane_map;
  logic                              cfg_preset_valid;
  logic [3:0]                        cfg_preset_domain;
  logic [15:0]                       cfg_preset_cycle;
  logic [NUM_PORTS-1:0]              cfg_retrain;
  logic [3:0]                        cfg_cycle_sel;
  logic [15:0]                       cycle_readback;
  logic                              release_event;
  logic [NUM_PORTS-1:0]              fabric_error;
  logic                              mbist_start;

  // ----------------------------------------------------------------------------
  // Port to scheduler and hub nets, port P at [P*W +: W]
  // ----------------------------------------------------------------------------
  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_holds;
  logic [NUM_PORTS-1:0]              port_pop_valid;
  logic [NUM_PORTS*4-1:0]            port_pop_domain;
  logic [NUM_PORTS-1:0]              port_rx_beat_valid;
  logic [NUM_PORTS*128-1:0]          port_rx_beat_data;
  logic [NUM_PORTS-1:0]              port_rx_beat_ready;
  logic [NUM_PORTS-1:0]              port_tx_beat_valid;
  logic [NUM_PORTS*128-1:0]          port_tx_beat_data;
  logic [NUM_PORTS-1:0]              port_tx_beat_ready;
  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_credit_avail;
  logic [NUM_PORTS-1:0]              port_credit_take_valid;
  logic [NUM_PORTS*4-1:0]            port_credit_take_domain;
  logic [NUM_PORTS-1:0]              port_link_up;
  logic [NUM_PORTS-1:0]              port_link_error;
  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_seq_halt;
  logic [NUM_PORTS*NUM_EVENTS-1:0]   port_events;
  logic [NUM_PORTS-1:0]              port_mbist_done;
  logic [NUM_PORTS-1:0]              port_mbist_fail;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------
  ctu_port u_port0 (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .test_mode          (partition_test_mode),
    .scan_en            (partition_scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .phy_rx_data        (phy0_rx_data),
    .phy_rx_lock        (phy0_rx_lock),
    .phy_tx_data        (phy0_tx_data),
    .holds              (port_holds[0*NUM_DOMAINS +: NUM_DOMAINS]),
    .pop_valid          (port_pop_valid[0]),
    .pop_domain         (port_pop_domain[0*4 +: 4]),
    .rx_beat_valid      (port_rx_beat_valid[0]),
    .rx_beat_data       (port_rx_beat_data[0*128 +: 128]),
    .rx_beat_ready      (port_rx_beat_ready[0]),
    .tx_beat_valid      (port_tx_beat_valid[0]),
    .tx_beat_data       (port_tx_beat_data[0*128 +: 128]),
    .tx_beat_ready      (port_tx_beat_ready[0]),
    .credit_avail       (port_credit_avail[0*NUM_DOMAINS +: NUM_DOMAINS]),
    .credit_take_valid  (port_credit_take_valid[0]),
    .credit_take_domain (port_credit_take_domain[0*4 +: 4]),
    .cfg_preset_valid   (cfg_preset_valid),
    .cfg_preset_domain  (cfg_preset_domain),
    .cfg_preset_cycle   (cfg_preset_cycle),
    .cfg_retrain        (cfg_retrain[0]),
    .link_up            (port_link_up[0]),
    .link_error         (port_link_error[0]),
    .seq_halt           (port_seq_halt[0*NUM_DOMAINS +: NUM_DOMAINS]),
    .events             (port_events[0*NUM_EVENTS +: NUM_EVENTS]),
    .mbist_start        (mbist_start),
    .mbist_done         (port_mbist_done[0]),
    .mbist_fail         (port_mbist_fail[0])
  );

  ctu_port u_port1 (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .test_mode          (partition_test_mode),
    .scan_en            (partition_scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .phy_rx_data        (phy1_rx_data),
    .phy_rx_lock        (phy1_rx_lock),
    .phy_tx_data        (phy1_tx_data),
    .holds              (port_holds[1*NUM_DOMAINS +: NUM_DOMAINS]),
    .pop_valid          (port_pop_valid[1]),
    .pop_domain         (port_pop_domain[1*4 +: 4]),
    .rx_beat_valid      (port_rx_beat_valid[1]),
    .rx_beat_data       (port_rx_beat_data[1*128 +: 128]),
    .rx_beat_ready      (port_rx_beat_ready[1]),
    .tx_beat_valid      (port_tx_beat_valid[1]),
    .tx_beat_data       (port_tx_beat_data[1*128 +: 128]),
    .tx_beat_ready      (port_tx_beat_ready[1]),
    .credit_avail       (port_credit_avail[1*NUM_DOMAINS +: NUM_DOMAINS]),
    .credit_take_valid  (port_credit_take_valid[1]),
    .credit_take_domain (port_credit_take_domain[1*4 +: 4]),
    .cfg_preset_valid   (cfg_preset_valid),
    .cfg_preset_domain  (cfg_preset_domain),
    .cfg_preset_cycle   (cfg_preset_cycle),
    .cfg_retrain        (cfg_retrain[1]),
    .link_up            (port_link_up[1]),
    .link_error         (port_link_error[1]),
    .seq_halt           (port_seq_halt[1*NUM_DOMAINS +: NUM_DOMAINS]),
    .events             (port_events[1*NUM_EVENTS +: NUM_EVENTS]),
    .mbist_start        (mbist_start),
    .mbist_done         (port_mbist_done[1]),
    .mbist_fail         (port_mbist_fail[1])
  );

  ctu_port u_port2 (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .test_mode          (partition_test_mode),
    .scan_en            (partition_scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .phy_rx_data        (phy2_rx_data),
    .phy_rx_lock        (phy2_rx_lock),
    .phy_tx_data        (phy2_tx_data),
    .holds              (port_holds[2*NUM_DOMAINS +: NUM_DOMAINS]),
    .pop_valid          (port_pop_valid[2]),
    .pop_domain         (port_pop_domain[2*4 +: 4]),
    .rx_beat_valid      (port_rx_beat_valid[2]),
    .rx_beat_data       (port_rx_beat_data[2*128 +: 128]),
    .rx_beat_ready      (port_rx_beat_ready[2]),
    .tx_beat_valid      (port_tx_beat_valid[2]),
    .tx_beat_data       (port_tx_beat_data[2*128 +: 128]),
    .tx_beat_ready      (port_tx_beat_ready[2]),
    .credit_avail       (port_credit_avail[2*NUM_DOMAINS +: NUM_DOMAINS]),
    .credit_take_valid  (port_credit_take_valid[2]),
    .credit_take_domain (port_credit_take_domain[2*4 +: 4]),
    .cfg_preset_valid   (cfg_preset_valid),
    .cfg_preset_domain  (cfg_preset_domain),
    .cfg_preset_cycle   (cfg_preset_cycle),
    .cfg_retrain        (cfg_retrain[2]),
    .link_up            (port_link_up[2]),
    .link_error         (port_link_error[2]),
    .seq_halt           (port_seq_halt[2*NUM_DOMAINS +: NUM_DOMAINS]),
    .events             (port_events[2*NUM_EVENTS +: NUM_EVENTS]),
    .mbist_start        (mbist_start),
    .mbist_done         (port_mbist_done[2]),
    .mbist_fail         (port_mbist_fail[2])
  );

  ctu_port u_port3 (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .test_mode          (partition_test_mode),
    .scan_en            (partition_scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .phy_rx_data        (phy3_rx_data),
    .phy_rx_lock        (phy3_rx_lock),
    .phy_tx_data        (phy3_tx_data),
    .holds              (port_holds[3*NUM_DOMAINS +: NUM_DOMAINS]),
    .pop_valid          (port_pop_valid[3]),
    .pop_domain         (port_pop_domain[3*4 +: 4]),
    .rx_beat_valid      (port_rx_beat_valid[3]),
    .rx_beat_data       (port_rx_beat_data[3*128 +: 128]),
    .rx_beat_ready      (port_rx_beat_ready[3]),
    .tx_beat_valid      (port_tx_beat_valid[3]),
    .tx_beat_data       (port_tx_beat_data[3*128 +: 128]),
    .tx_beat_ready      (port_tx_beat_ready[3]),
    .credit_avail       (port_credit_avail[3*NUM_DOMAINS +: NUM_DOMAINS]),
    .credit_take_valid  (port_credit_take_valid[3]),
    .credit_take_domain (port_credit_take_domain[3*4 +: 4]),
    .cfg_preset_valid   (cfg_preset_valid),
    .cfg_preset_domain  (cfg_preset_domain),
    .cfg_preset_cycle   (cfg_preset_cycle),
    .cfg_retrain        (cfg_retrain[3]),
    .link_up            (port_link_up[3]),
    .link_error         (port_link_error[3]),
    .seq_halt           (port_seq_halt[3*NUM_DOMAINS +: NUM_DOMAINS]),
    .events             (port_events[3*NUM_EVENTS +: NUM_EVENTS]),
    .mbist_start        (mbist_start),
    .mbist_done         (port_mbist_done[3]),
    .mbist_fail         (port_mbist_fail[3])
  );

  // ----------------------------------------------------------------------------
  // Scheduler
  // ----------------------------------------------------------------------------
  ctu_sched u_sched (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .test_mode               (partition_test_mode),
    .scan_en                 (partition_scan_en),
    .scan_in                 (scan_in[19:16]),
    .scan_out                (scan_out[19:16]),
    .fab_in_valid            (fab_in_valid),
    .fab_in_ready            (fab_in_ready),
    .fab_in_data             (fab_in_data),
    .fab_out_valid           (fab_out_valid),
    .fab_out_ready           (fab_out_ready),
    .fab_out_data            (fab_out_data),
    .dom_en                  (dom_en),
    .port_holds              (port_holds),
    .port_pop_valid          (port_pop_valid),
    .port_pop_domain         (port_pop_domain),
    .port_rx_beat_valid      (port_rx_beat_valid),
    .port_rx_beat_data       (port_rx_beat_data),
    .port_rx_beat_ready      (port_rx_beat_ready),
    .port_tx_beat_valid      (port_tx_beat_valid),
    .port_tx_beat_data       (port_tx_beat_data),
    .port_tx_beat_ready      (port_tx_beat_ready),
    .port_credit_avail       (port_credit_avail),
    .port_credit_take_valid  (port_credit_take_valid),
    .port_credit_take_domain (port_credit_take_domain),
    .cfg_dom_active          (cfg_dom_active),
    .cfg_expect              (cfg_expect),
    .cfg_lane_map            (cfg_lane_map),
    .cfg_preset_valid        (cfg_preset_valid),
    .cfg_preset_domain       (cfg_preset_domain),
    .cfg_preset_cycle        (cfg_preset_cycle),
    .cfg_cycle_sel           (cfg_cycle_sel),
    .cycle_readback          (cycle_readback),
    .release_event           (release_event),
    .fabric_error            (fabric_error)
  );

  // ----------------------------------------------------------------------------
  // Hub
  // ----------------------------------------------------------------------------
  ctu_hub u_hub (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .rst_n               (rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_pprot           (apb_pprot),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[22:20]),
    .scan_out            (scan_out[22:20]),
    .partition_test_mode (partition_test_mode),
    .partition_scan_en   (partition_scan_en),
    .cfg_dom_active      (cfg_dom_active),
    .cfg_expect          (cfg_expect),
    .cfg_lane_map        (cfg_lane_map),
    .cfg_preset_valid    (cfg_preset_valid),
    .cfg_preset_domain   (cfg_preset_domain),
    .cfg_preset_cycle    (cfg_preset_cycle),
    .cfg_retrain         (cfg_retrain),
    .cfg_cycle_sel       (cfg_cycle_sel),
    .mbist_start         (mbist_start),
    .cycle_readback      (cycle_readback),
    .release_event       (release_event),
    .fabric_error        (fabric_error),
    .port_link_up        (port_link_up),
    .port_link_error     (port_link_error),
    .port_seq_halt       (port_seq_halt),
    .port_events         (port_events),
    .port_mbist_done     (port_mbist_done),
    .port_mbist_fail     (port_mbist_fail)
  );

endmodule
