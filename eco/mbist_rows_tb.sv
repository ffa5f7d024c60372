// ============================================================================
// mbist_rows_tb.sv : MBIST checkerboard in the macros' physical rows
// ============================================================================
`timescale 1ns/1ps

module mbist_rows_tb;
  import ctu_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // --------------------------------------------------------------------------
  // Design, with the links and the fabric idle
  // --------------------------------------------------------------------------
  logic                    apb_psel    = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite  = 1'b0;
  logic [11:0]             apb_paddr   = '0;
  logic [31:0]             apb_pwdata  = '0;
  logic [3:0]              apb_pstrb   = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    irq;
  logic [127:0]            phy_tx_data [4];
  logic [3:0]              fab_in_ready;
  logic [3:0]              fab_out_valid;
  logic [511:0]            fab_out_data;
  logic [NUM_DOMAINS-1:0]  dom_en;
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
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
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
  // Macros and engines
  // --------------------------------------------------------------------------
  // Macro m is port m / 4, bank (m / 2) % 2, low half for even m.
  localparam int PORT_COUNT  = 4;
  localparam int MACRO_COUNT = 16;
  localparam int ROWS        = 128;

  function automatic logic [63:0] physical_word(int macro, logic [6:0] row);
    case (macro)
      0:  return dut.u_port0.u_queue.g_bank[0].u_sram_low.u_macro.physical_row(row);
      1:  return dut.u_port0.u_queue.g_bank[0].u_sram_high.u_macro.physical_row(row);
      2:  return dut.u_port0.u_queue.g_bank[1].u_sram_low.u_macro.physical_row(row);
      3:  return dut.u_port0.u_queue.g_bank[1].u_sram_high.u_macro.physical_row(row);
      4:  return dut.u_port1.u_queue.g_bank[0].u_sram_low.u_macro.physical_row(row);
      5:  return dut.u_port1.u_queue.g_bank[0].u_sram_high.u_macro.physical_row(row);
      6:  return dut.u_port1.u_queue.g_bank[1].u_sram_low.u_macro.physical_row(row);
      7:  return dut.u_port1.u_queue.g_bank[1].u_sram_high.u_macro.physical_row(row);
      8:  return dut.u_port2.u_queue.g_bank[0].u_sram_low.u_macro.physical_row(row);
      9:  return dut.u_port2.u_queue.g_bank[0].u_sram_high.u_macro.physical_row(row);
      10: return dut.u_port2.u_queue.g_bank[1].u_sram_low.u_macro.physical_row(row);
      11: return dut.u_port2.u_queue.g_bank[1].u_sram_high.u_macro.physical_row(row);
      12: return dut.u_port3.u_queue.g_bank[0].u_sram_low.u_macro.physical_row(row);
      13: return dut.u_port3.u_queue.g_bank[0].u_sram_high.u_macro.physical_row(row);
      14: return dut.u_port3.u_queue.g_bank[1].u_sram_low.u_macro.physical_row(row);
      default: return dut.u_port3.u_queue.g_bank[1].u_sram_high.u_macro.physical_row(row);
    endcase
  endfunction

  function automatic string macro_name(int macro);
    return $sformatf("u_port%0d bank %0d %s", macro / 4, (macro / 2) % 2, (macro % 2 == 0) ? "low" : "high");
  endfunction

  logic [2:0] element [PORT_COUNT];
  logic       checkerboard [PORT_COUNT];

  assign element[0]      = dut.u_port0.u_mbist.element;
  assign element[1]      = dut.u_port1.u_mbist.element;
  assign element[2]      = dut.u_port2.u_mbist.element;
  assign element[3]      = dut.u_port3.u_mbist.element;
  assign checkerboard[0] = dut.u_port0.u_mbist.mbist_checker;
  assign checkerboard[1] = dut.u_port1.u_mbist.mbist_checker;
  assign checkerboard[2] = dut.u_port2.u_mbist.mbist_checker;
  assign checkerboard[3] = dut.u_port3.u_mbist.mbist_checker;

  // --------------------------------------------------------------------------
  // Physical checkerboard
  // --------------------------------------------------------------------------
  localparam logic [63:0] EVEN_ZERO = {32{2'b10}};
  localparam logic [63:0] EVEN_ONE  = {32{2'b01}};

  logic [63:0] written [MACRO_COUNT][ROWS];
  int          checks_passed = 0;
  int          checks_failed = 0;

  // A checkerboard has alternating bits in every row and alternating rows
  // over the whole array, the seam between the two halves included.
  function automatic int checkerboard_faults(int macro, string pass, bit inverse);
    logic [63:0] word;
    logic [63:0] previous;
    int          faults = 0;
    for (int row = 0; row < ROWS; row++) begin
      word = physical_word(macro, 7'(row));
      if (word !== EVEN_ZERO && word !== EVEN_ONE) begin
        faults++;
        $display("mbist_rows: %s, %s: physical row %0d holds %h, not alternating bits",
                 macro_name(macro), pass, row, word);
      end else if (row > 0 && word === previous) begin
        faults++;
        $display("mbist_rows: %s, %s: physical rows %0d and %0d both hold %h, rows must alternate",
                 macro_name(macro), pass, row - 1, row, word);
      end
      if (inverse && word !== ~written[macro][row]) begin
        faults++;
        $display("mbist_rows: %s, %s: physical row %0d holds %h, the inverse of %h expected",
                 macro_name(macro), pass, row, word, written[macro][row]);
      end
      if (!inverse)
        written[macro][row] = word;
      previous = word;
    end
    return faults;
  endfunction

  task automatic check_port(int port, string pass, bit inverse);
    for (int macro = 4 * port; macro < 4 * port + 4; macro++) begin
      if (checkerboard_faults(macro, pass, inverse) == 0)
        checks_passed++;
      else
        checks_failed++;
    end
  endtask

  // The check runs on the falling edge after the engine leaves an element,
  // when the element's last write has landed and the next one has not begun.
  logic [2:0] last_element [PORT_COUNT];

  always @(negedge core_clk) begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (checkerboard[port] === 1'b1 && last_element[port] === 3'd0 && element[port] === 3'd1)
        check_port(port, "write pass", 1'b0);
      if (checkerboard[port] === 1'b1 && last_element[port] === 3'd1 && element[port] === 3'd2)
        check_port(port, "next pass", 1'b1);
      last_element[port] = element[port];
    end
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_MBIST = 12'h014;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= write ? 4'hF : 4'h0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      $error("mbist_rows: APB access to %h ends with pready %b pslverr %b", address, apb_pready, apb_pslverr);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] status;
    int          polls;

    #200.25;
    apb_presetn = 1'b1;
    core_rst_n  = 1'b1;
    repeat (10) @(posedge apb_pclk);

    apb_access(1'b1, REG_MBIST, 32'h1, status);
    status = '0;
    polls  = 0;
    while (!status[8] && polls < 100) begin
      repeat (5) @(posedge apb_pclk);
      apb_access(1'b0, REG_MBIST, '0, status);
      polls++;
    end

    if (status[8] !== 1'b1 || status[15:12] !== 4'b0000)
      $error("mbist_rows: MBIST reads %h, done without miscompare expected", status);
    else
      $display("mbist_rows: MBIST done without miscompare, MBIST reads %h", status);

    if (checks_passed == 2 * MACRO_COUNT)
      $display("mbist_rows: all %0d macros hold a physical checkerboard after the write pass and its inverse after the next pass",
               MACRO_COUNT);
    else
      $error("mbist_rows: %0d of %0d macro checks failed, %0d ran",
             checks_failed, 2 * MACRO_COUNT, checks_passed + checks_failed);
    $finish;
  end

  initial begin
    #100_000;
    $error("mbist_rows: watchdog at 100 us");
    $finish;
  end

endmodule
