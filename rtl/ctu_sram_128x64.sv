// ============================================================================
// ctu_sram_128x64.sv : 128x64 1R1W register file wrapper
// ============================================================================
// Each macro clock is gated by the enable that the macro samples at the same
// edge, so a macro that is neither read nor written in a cycle gets no clock
// edge. A held read clock keeps rdata_out, which the macro does without a read
// enable too, so the queue sees the same read data. scan_en opens both gates
// for the scan shift.
module ctu_sram_128x64
  import ctu_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [63:0]  read_data,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [63:0]  write_data
);

  logic read_clk;
  logic write_clk;

  ctu_clock_gate u_read_gate (
    .clk          (core_clk),
    .enable       (read_enable),
    .test_enable  (scan_en),
    .gated_clk    (read_clk)
  );

  ctu_clock_gate u_write_gate (
    .clk          (core_clk),
    .enable       (write_enable),
    .test_enable  (scan_en),
    .gated_clk    (write_clk)
  );

  // Every write covers the whole word
  fakeregfile_128x64 u_macro (
    .rclk       (read_clk),
    .wclk       (write_clk),
    .ren_in     (read_enable),
    .wen_in     (write_enable),
    .raddr_in   (read_address),
    .waddr_in   (write_address),
    .wdata_in   (write_data),
    .wmask_in   ({64{1'b1}}),
    .rdata_out  (read_data)
  );

endmodule
