// ============================================================================
// reset_x_tb.sv : control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;
  import ctu_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n;
  logic apb_presetn;

  always #0.5 core_clk = ~core_clk;
  always #5.0 apb_pclk = ~apb_pclk;

  // --------------------------------------------------------------------------
  // Design, with every input held at a known value
  // --------------------------------------------------------------------------
  logic [127:0]            phy_tx_data [4];
  logic [3:0]              fab_in_ready;
  logic [3:0]              fab_out_valid;
  logic [511:0]            fab_out_data;
  logic [NUM_DOMAINS-1:0]  dom_en;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    irq;
  logic [22:0]             scan_out;

  ctu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .phy0_rx_data  ('0),
    .phy0_rx_lock  ('0),
    .phy0_tx_data  (phy_tx_data[0]),
    .phy1_rx_data  ('0),
    .phy1_rx_lock  ('0),
    .phy1_tx_data  (phy_tx_data[1]),
    .phy2_rx_data  ('0),
    .phy2_rx_lock  ('0),
    .phy2_tx_data  (phy_tx_data[2]),
    .phy3_rx_data  ('0),
    .phy3_rx_lock  ('0),
    .phy3_tx_data  (phy_tx_data[3]),
    .fab_in_valid  ('0),
    .fab_in_ready  (fab_in_ready),
    .fab_in_data   ('0),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready ('0),
    .fab_out_data  (fab_out_data),
    .dom_en        (dom_en),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_pstrb     ('0),
    .apb_pprot     ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  int unsigned unknown_cycles = 0;
  int unsigned checked_cycles = 0;
  bit          checking       = 1'b0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(fab_in_ready))   names = {names, " fab_in_ready"};
    if ($isunknown(fab_out_valid))  names = {names, " fab_out_valid"};
    if ($isunknown(dom_en))         names = {names, " dom_en"};
    if ($isunknown(apb_pready))     names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr))    names = {names, " apb_pslverr"};
    if ($isunknown(irq))            names = {names, " irq"};
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(phy_tx_data[port])) names = {names, $sformatf(" phy%0d_tx_data", port)};
    end
    return names;
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      string names;
      names = unknown_outputs();
      checked_cycles++;
      if (names != "") begin
        if (unknown_cycles < 5) $display("reset_x: cycle %0d unknown:%s", checked_cycles, names);
        unknown_cycles++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both resets are asserted from time zero for reset_ns, which covers
  // several APB cycles, and released between clock edges.
  int unsigned reset_ns = 200;

  initial begin
    void'($value$plusargs("reset_ns=%d", reset_ns));
    core_rst_n  = (reset_ns == 0);
    apb_presetn = (reset_ns == 0);
    #(reset_ns + 0.25);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;

    @(posedge core_clk);
    checking = 1'b1;
    #500;
    checking = 1'b0;

    if (unknown_cycles != 0) begin
      $error("reset_x: control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, checked_cycles);
    end else begin
      $display("reset_x: control outputs known in all %0d cycles after reset", checked_cycles);
    end
    $finish;
  end

endmodule
