// ============================================================================
// ctu_hub.sv : top-level logic, resets, APB and registers
// ============================================================================
module ctu_hub
  import ctu_pkg::*;
(
  // Clocks and resets
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              apb_pclk,
  input  logic                              apb_presetn,
  output logic                              rst_n,

  // APB4
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  input  logic [3:0]                        apb_pstrb,
  input  logic [2:0]                        apb_pprot,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,
  output logic                              irq,

  // Test
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [2:0]                        scan_in,
  output logic [2:0]                        scan_out,
  output logic                              partition_test_mode,
  output logic                              partition_scan_en,

  // Configuration
  output logic [NUM_DOMAINS-1:0]            cfg_dom_active,
  output logic [NUM_DOMAINS*4-1:0]          cfg_expect,
  output logic [7:0]                        cfg_lane_map,
  output logic                              cfg_preset_valid,
  output logic [3:0]                        cfg_preset_domain,
  output logic [15:0]                       cfg_preset_cycle,
  output logic [NUM_PORTS-1:0]              cfg_retrain,
  output logic [3:0]                        cfg_cycle_sel,
  output logic                              mbist_start,

  // Status
  input  logic [15:0]                       cycle_readback,
  input  logic                              release_event,
  input  logic [NUM_PORTS-1:0]              fabric_error,
  input  logic [NUM_PORTS-1:0]              port_link_up,
  input  logic [NUM_PORTS-1:0]              port_link_error,
  input  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_seq_halt,
  input  logic [NUM_PORTS*NUM_EVENTS-1:0]   port_events,
  input  logic [NUM_PORTS-1:0]              port_mbist_done,
  input  logic [NUM_PORTS-1:0]              port_mbist_fail
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  logic apb_rst_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;
  logic core_ready;
  logic core_ready_core;
  logic apb_ready;

  ctu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  ctu_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Core reset seen from the APB side. The flag is set asynchronously and then
  // passes two plain registers, so the APB logic only sees it change at an edge.
  ctu_reset_sync u_core_reset_flag (
    .clk       (apb_pclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_apb_n)
  );

  ctu_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk      (apb_pclk),
    .data_in  (core_rst_apb_n),
    .data_out (core_ready)
  );

  // The APB side's view of the core reset, returned to the core. The register
  // file refuses requests until this copy has shown the reset.
  ctu_sync #(.WIDTH(1)) u_core_ready_return (
    .clk      (core_clk),
    .data_in  (core_ready),
    .data_out (core_ready_core)
  );

  // APB reset seen from the core side, to clear the acknowledge
  ctu_reset_sync u_apb_reset_flag (
    .clk       (core_clk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_core_n)
  );

  ctu_sync #(.WIDTH(1)) u_apb_ready_sync (
    .clk      (core_clk),
    .data_in  (apb_rst_core_n),
    .data_out (apb_ready)
  );

  // ----------------------------------------------------------------------------
  // APB slave
  // ----------------------------------------------------------------------------
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        irq_core;

  ctu_apb_slave u_apb_slave (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .core_ready     (core_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .irq_core       (irq_core),
    .irq            (irq)
  );

  // ----------------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------------
  ctu_regfile u_regfile (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .apb_ready         (apb_ready),
    .core_ready_apb    (core_ready_core),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_strb      (request_strb),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .irq_core          (irq_core),
    .cfg_dom_active    (cfg_dom_active),
    .cfg_expect        (cfg_expect),
    .cfg_lane_map      (cfg_lane_map),
    .cfg_preset_valid  (cfg_preset_valid),
    .cfg_preset_domain (cfg_preset_domain),
    .cfg_preset_cycle  (cfg_preset_cycle),
    .cfg_retrain       (cfg_retrain),
    .cfg_cycle_sel     (cfg_cycle_sel),
    .mbist_start       (mbist_start),
    .cycle_readback    (cycle_readback),
    .release_event     (release_event),
    .fabric_error      (fabric_error),
    .port_link_up      (port_link_up),
    .port_link_error   (port_link_error),
    .port_seq_halt     (port_seq_halt),
    .port_events       (port_events),
    .port_mbist_done   (port_mbist_done),
    .port_mbist_fail   (port_mbist_fail)
  );

  // ----------------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------------
  assign partition_test_mode = test_mode;
  assign partition_scan_en   = scan_en;

  // The hub chains are stitched after placement, and the APB4 protection bits
  // are not used by this slave.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, apb_pprot};
  assign scan_out      = '0;

endmodule
