// ============================================================================
// ctu_sram_128x64.sv : 128x64 1R1W register file wrapper
// ============================================================================
module ctu_sram_128x64
  import ctu_pkg::*;
(
  input  logic         core_clk,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [63:0]  read_data,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [63:0]  write_data
);

  // Every write covers the whole word
  fakeregfile_128x64 u_macro (
    .rclk       (core_clk),
    .wclk       (core_clk),
    .ren_in     (read_enable),
    .wen_in     (write_enable),
    .raddr_in   (read_address),
    .waddr_in   (write_address),
    .wdata_in   (write_data),
    .wmask_in   ({64{1'b1}}),
    .rdata_out  (read_data)
  );

endmodule
