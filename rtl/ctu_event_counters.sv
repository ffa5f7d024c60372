// ============================================================================
// ctu_event_counters.sv : wrapping 32-bit event counters
// ============================================================================
module ctu_event_counters
  import ctu_pkg::*;
#(
  parameter int COUNT = NUM_PORTS * NUM_COUNTS + 1
)
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [COUNT-1:0]     increment,
  input  logic [COUNT-1:0]     clear,
  input  logic [3:0]           clear_strb,
  output logic [COUNT*32-1:0]  value
);

  logic [31:0] keep_mask;

  // Bytes whose strobe is set are cleared
  assign keep_mask = ~{{8{clear_strb[3]}}, {8{clear_strb[2]}}, {8{clear_strb[1]}}, {8{clear_strb[0]}}};

  // A write takes precedence and the event of that cycle is dropped
  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        value[32*i +: 32] <= '0;
      end else if (clear[i]) begin
        value[32*i +: 32] <= value[32*i +: 32] & keep_mask;
      end else if (increment[i]) begin
        value[32*i +: 32] <= value[32*i +: 32] + 32'd1;
      end
    end
  end

endmodule
