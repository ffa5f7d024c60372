// ============================================================================
// ctu_sram_128x64.sv : 128x64 1R1W register file wrapper
// ============================================================================
// Each macro clock is gated by the enable that the macro samples at the same
// edge. A held read clock keeps rdata_out, which the macro does without a read
// enable too, so the queue sees the same read data. The gates stay closed
// while scan_en is high, with their test enable tied low, so that the shift
// clocks no macro and every macro keeps its contents.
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
  logic read_gate_enable;
  logic write_gate_enable;

  assign read_gate_enable  = read_enable && !scan_en;
  assign write_gate_enable = write_enable && !scan_en;

  ctu_clock_gate u_read_gate (
    .clk          (core_clk),
    .enable       (read_gate_enable),
    .test_enable  (1'b0),
    .gated_clk    (read_clk)
  );

  ctu_clock_gate u_write_gate (
    .clk          (core_clk),
    .enable       (write_gate_enable),
    .test_enable  (1'b0),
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
