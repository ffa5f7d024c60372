// ============================================================================
// ctu_skid.sv : two-entry skid buffer with registered ready
// ============================================================================
module ctu_skid
  import ctu_pkg::*;
#(
  parameter int WIDTH = BEAT_W
) (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [WIDTH-1:0]  in_data,
  output logic              in_ready,
  output logic              in_ready_next,

  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,
  input  logic              out_ready
);

  logic              spare_valid;
  logic [WIDTH-1:0]  spare_data;
  logic              head_free;
  logic              accept;
  logic              spare_load;
  logic              spare_valid_next;

  assign head_free  = !out_valid || out_ready;
  assign accept     = in_valid && in_ready;
  assign spare_load = accept && !head_free;

  always_comb begin
    spare_valid_next = spare_valid;
    if (head_free) begin
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_next;
      in_ready    <= !spare_valid_next;
    end
  end

  assign in_ready_next = !spare_valid_next;

  // Data
  always_ff @(posedge core_clk) begin
    if (head_free && (spare_valid || in_valid)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
