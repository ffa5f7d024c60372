// ============================================================================
// ctu_rr_pick.sv : one-hot round-robin pick, combinational
// ============================================================================
module ctu_rr_pick
  import ctu_pkg::*;
#(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0]  request,
  input  logic [WIDTH-1:0]  priority_mask,
  output logic [WIDTH-1:0]  grant,
  output logic [WIDTH-1:0]  next_mask
);

  // Bit i is set when any bit below i is set. Written as a log-depth prefix
  // tree to keep the release pick short at 16 domains.
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] span;
    span = bits << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  logic [WIDTH-1:0]  masked;
  logic [WIDTH-1:0]  below_masked;
  logic [WIDTH-1:0]  below_all;
  logic              use_masked;

  assign masked       = request & priority_mask;
  assign below_masked = any_below(masked);
  assign below_all    = any_below(request);
  assign use_masked   = |masked;

  // Lowest request at or above the pointer, else the lowest overall
  assign grant     = use_masked ? (masked & ~below_masked) : (request & ~below_all);
  assign next_mask = use_masked ? below_masked : below_all;

endmodule
