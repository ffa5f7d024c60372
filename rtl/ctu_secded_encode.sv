// ============================================================================
// ctu_secded_encode.sv : (128,120) SEC-DED check bit generator
// ============================================================================
module ctu_secded_encode
  import ctu_pkg::*;
(
  input  logic [ENTRY_DATA_W-1:0]  data,
  output logic [7:0]               check
);

  // Hamming position of each data bit: the positions from 3 up that are not
  // powers of two
  function automatic logic [ENTRY_DATA_W-1:0][6:0] data_positions();
    logic [ENTRY_DATA_W-1:0][6:0] positions;
    int                           position;
    for (int i = 0; i < ENTRY_DATA_W; i++) begin
      position = i + 3;
      for (int power = 4; power < 128; power = power * 2) begin
        if (position >= power) begin
          position++;
        end
      end
      positions[i] = 7'(position);
    end
    return positions;
  endfunction

  function automatic logic [6:0][ENTRY_DATA_W-1:0] check_masks();
    logic [ENTRY_DATA_W-1:0][6:0] positions;
    logic [6:0][ENTRY_DATA_W-1:0] masks;
    positions = data_positions();
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < ENTRY_DATA_W; i++) begin
        masks[j][i] = positions[i][j];
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][ENTRY_DATA_W-1:0] CHECK_MASK = check_masks();

  logic [6:0] hamming;
  logic       overall;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      hamming[j] = ^(data & CHECK_MASK[j]);
    end
  end

  assign overall = ^data ^ ^hamming;
  assign check   = {overall, hamming};

endmodule
