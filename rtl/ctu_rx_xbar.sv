// ============================================================================
// ctu_rx_xbar.sv : receive crossbar from ports to fab_out
// ============================================================================
module ctu_rx_xbar
  import ctu_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  input  logic [NUM_PORTS-1:0]              port_rx_beat_valid,
  input  logic [NUM_PORTS*BEAT_W-1:0]       port_rx_beat_data,
  output logic [NUM_PORTS-1:0]              port_rx_beat_ready,

  output logic [NUM_LANES-1:0]              fab_out_valid,
  input  logic [NUM_LANES-1:0]              fab_out_ready,
  output logic [NUM_LANES*BEAT_W-1:0]       fab_out_data,

  input  logic [7:0]                        cfg_lane_map,
  output logic [NUM_DOMAINS*NUM_PORTS-1:0]  delivered
);

  localparam int NP = NUM_PORTS;
  localparam int NL = NUM_LANES;

  // --------------------------------------------------------------------------
  // Port input buffers
  // --------------------------------------------------------------------------
  logic [NP-1:0]      port_valid;
  logic [BEAT_W-1:0]  port_data [NP];
  logic [NP-1:0]      port_take;

  for (genvar p = 0; p < NP; p++) begin : g_port
    ctu_skid #(
      .WIDTH      (BEAT_W)
    ) u_in (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .in_valid   (port_rx_beat_valid[p]),
      .in_data    (port_rx_beat_data[p*BEAT_W +: BEAT_W]),
      .in_ready   (port_rx_beat_ready[p]),
      .out_valid  (port_valid[p]),
      .out_data   (port_data[p]),
      .out_ready  (port_take[p])
    );
  end

  // --------------------------------------------------------------------------
  // Lane sources
  // --------------------------------------------------------------------------
  // source_q[l][p] is set when port p feeds lane l. The map is always a
  // permutation, so each lane and each port has exactly one bit.
  logic [NL-1:0][NP-1:0]  source_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int l = 0; l < NL; l++) begin
        source_q[l] <= NP'(1) << l;
      end
    end else begin
      for (int l = 0; l < NL; l++) begin
        for (int p = 0; p < NP; p++) begin
          source_q[l][p] <= (cfg_lane_map[2*p +: 2] == 2'(l));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane multiplexers and output buffers
  // --------------------------------------------------------------------------
  logic [NL-1:0]      lane_valid;
  logic [BEAT_W-1:0]  lane_data [NL];
  logic [NL-1:0]      lane_room;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      logic [1:0] source_port;
      lane_valid[l] = 1'b0;
      lane_data[l]  = '0;
      source_port   = '0;
      for (int p = 0; p < NP; p++) begin
        if (source_q[l][p]) begin
          lane_valid[l] = lane_valid[l] | port_valid[p];
          lane_data[l]  = lane_data[l] | port_data[p];
          source_port   = source_port | 2'(p);
        end
      end
      lane_data[l][BEAT_PORT_LSB +: 2] = source_port;
    end

    for (int p = 0; p < NP; p++) begin
      port_take[p] = 1'b0;
      for (int l = 0; l < NL; l++) begin
        port_take[p] = port_take[p] | (source_q[l][p] & lane_room[l]);
      end
    end
  end

  for (genvar l = 0; l < NL; l++) begin : g_lane
    ctu_skid #(
      .WIDTH      (BEAT_W)
    ) u_out (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .in_valid   (lane_valid[l]),
      .in_data    (lane_data[l]),
      .in_ready   (lane_room[l]),
      .out_valid  (fab_out_valid[l]),
      .out_data   (fab_out_data[l*BEAT_W +: BEAT_W]),
      .out_ready  (fab_out_ready[l])
    );
  end

  // --------------------------------------------------------------------------
  // Delivery of last beats
  // --------------------------------------------------------------------------
  always_comb begin
    delivered = '0;
    for (int l = 0; l < NL; l++) begin
      logic [BEAT_INDEX_LSB+1:BEAT_DOM_LSB] beat;
      logic              last_moves;
      beat       = fab_out_data[l*BEAT_W + BEAT_DOM_LSB +: 8];
      last_moves = fab_out_valid[l] & fab_out_ready[l] & (beat[BEAT_INDEX_LSB +: 2] == 2'd3);
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        for (int p = 0; p < NP; p++) begin
          if (beat[BEAT_DOM_LSB +: DOM_W] == 4'(d) && beat[BEAT_PORT_LSB +: 2] == 2'(p)) begin
            delivered[d*NP + p] = delivered[d*NP + p] | last_moves;
          end
        end
      end
    end
  end

endmodule
