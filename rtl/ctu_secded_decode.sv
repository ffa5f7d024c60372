// ============================================================================
// ctu_secded_decode.sv : (128,120) SEC-DED check and single-bit correction
// ============================================================================
module ctu_secded_decode
  import ctu_pkg::*;
(
  input  logic [ENTRY_W-1:0]       word,
  output logic [ENTRY_DATA_W-1:0]  data,
  output logic                     corrected,
  output logic                     uncorrectable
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

  localparam logic [ENTRY_DATA_W-1:0][6:0] DATA_POSITION = data_positions();

  logic [7:0]          recomputed;
  logic [6:0]          syndrome;
  logic                parity_error;

  // Syndrome and overall parity
  ctu_secded_encode u_check (
    .data   (word[ENTRY_DATA_W-1:0]),
    .check  (recomputed)
  );

  // The recomputed overall bit already covers the data, so the parity of the
  // whole word reduces to the check bits and the syndrome.
  assign syndrome     = recomputed[6:0] ^ word[126:120];
  assign parity_error = word[127] ^ recomputed[7] ^ ^syndrome;

  // Correction
  always_comb begin
    for (int i = 0; i < ENTRY_DATA_W; i++) begin
      data[i] = word[i] ^ (parity_error && syndrome == DATA_POSITION[i]);
    end
  end

  assign corrected     = parity_error;
  assign uncorrectable = !parity_error && (syndrome != 7'd0);

endmodule
