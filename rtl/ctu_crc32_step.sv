// ============================================================================
// ctu_crc32_step.sv : CRC-32 over one data word, combinational
// ============================================================================
module ctu_crc32_step
  import ctu_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic [31:0]       crc_in,
  input  logic [WIDTH-1:0]  data,
  output logic [31:0]       crc_out
);

  localparam int TERMS = WIDTH + 32;

  // Each output bit is the parity of a fixed set of inputs. The sets are
  // worked out at elaboration, bit 0 of data first, so that synthesis
  // builds one balanced XOR tree per bit instead of a chain of WIDTH steps.
  function automatic logic [31:0][TERMS-1:0] tap_masks();
    logic [31:0][TERMS-1:0] state;
    logic [TERMS-1:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j]    = '0;
      state[j][j] = 1'b1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      feedback         = state[31];
      feedback[32 + i] = ~feedback[32 + i];
      for (int j = 31; j > 0; j--) begin
        state[j] = state[j-1];
      end
      state[0] = '0;
      for (int j = 0; j < 32; j++) begin
        if (CRC_POLY[j]) begin
          state[j] = state[j] ^ feedback;
        end
      end
    end
    return state;
  endfunction

  localparam logic [31:0][TERMS-1:0] TAPS = tap_masks();

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_out[j] = ^(TAPS[j] & {data, crc_in});
    end
  end

endmodule
