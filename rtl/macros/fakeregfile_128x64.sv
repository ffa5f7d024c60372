// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 register file
// ============================================================================
module fakeregfile_128x64 (
  input  logic         rclk,
  input  logic         wclk,
  input  logic         ren_in,
  input  logic         wen_in,
  input  logic [6:0]   raddr_in,
  input  logic [6:0]   waddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in,
  output logic [63:0]  rdata_out
);

  logic [63:0] memory [128];

  // Upset injection
  // The first write of each instance whose bits 31:0 equal +sram_flip_key
  // stores the word with the bits of +sram_flip_bits inverted. The key picks
  // the instance and the write from the data alone, so MBIST backgrounds and
  // later rewrites of the same word stay clean.
  logic [31:0] flip_key;
  logic [63:0] flip_bits;
  bit          flip_enabled;
  bit          flip_spent = 1'b0;
  logic        flip_now;
  logic [63:0] upset_all;
  logic [23:0] flip_code;
  bit          code_enabled;
  logic [63:0] code_bits;

  initial begin
    flip_enabled = 1'b0;
    if ($value$plusargs("sram_flip_key=%h", flip_key) && $value$plusargs("sram_flip_bits=%h", flip_bits))
      flip_enabled = 1'b1;
    if (!$value$plusargs("sram_upset_all=%h", upset_all))
      upset_all = 64'd0;
    code_enabled = $value$plusargs("sram_flip_code=%h", flip_code);
  end

  assign flip_now = flip_enabled && !flip_spent && wdata_in[31:0] == flip_key;

  // Every write whose bits 31:8 equal +sram_flip_code is stored with up to
  // three bits inverted, so that a packet's signals alone place any error
  // pattern in any entry. Bits 7:6 give the count, and bits 5:0, 37:32 and
  // 45:40 the places. These fields lie in signal bits of both macros.
  always_comb begin
    code_bits = 64'd0;
    if (code_enabled && wdata_in[31:8] == flip_code) begin
      if (wdata_in[7:6] > 2'd0)
        code_bits[wdata_in[5:0]] = ~code_bits[wdata_in[5:0]];
      if (wdata_in[7:6] > 2'd1)
        code_bits[wdata_in[37:32]] = ~code_bits[wdata_in[37:32]];
      if (wdata_in[7:6] > 2'd2)
        code_bits[wdata_in[45:40]] = ~code_bits[wdata_in[45:40]];
    end
  end

  // +sram_upset_all inverts its bits in every write of every instance. Both
  // macros of a bank then upset the same bit of their half, which gives every
  // entry a two-bit error.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= ((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) ^ (flip_now ? flip_bits : 64'd0)
                          ^ upset_all ^ code_bits;
      if (flip_now) begin
        flip_spent <= 1'b1;
      end
    end
  end

  // A read of the word written at the same edge returns the old contents
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
