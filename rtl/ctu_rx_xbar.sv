// ============================================================================
// ctu_rx_xbar.sv : receive crossbar from ports to fab_out
// ============================================================================
module ctu_rx_xbar
  import ctu_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       rst_n,

  input  logic [NUM_PORTS-1:0]                       port_rx_beat_valid,
  input  logic [NUM_PORTS*BEAT_W-1:0]                port_rx_beat_data,
  output logic [NUM_PORTS-1:0]                       port_rx_beat_ready,

  output logic [NUM_LANES-1:0]                       fab_out_valid,
  input  logic [NUM_LANES-1:0]                       fab_out_ready,
  output logic [NUM_LANES*BEAT_W-1:0]                fab_out_data,

  input  logic [7:0]                                 cfg_lane_map,
  output logic [NUM_LANES-1:0][NUM_DOMAINS*NUM_PORTS-1:0]  last_at_head
);

  localparam int NP = NUM_PORTS;
  localparam int NL = NUM_LANES;

  // --------------------------------------------------------------------------
  // Lane sources
  // --------------------------------------------------------------------------
  // source_q[l][p] is set when port p feeds lane l. The map is always a
  // permutation, so each lane and each port has exactly one bit.
  logic [NL-1:0][NP-1:0]  source_q;
  logic [NL-1:0][NP-1:0]  source_next;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      for (int p = 0; p < NP; p++) begin
        source_next[l][p] = (cfg_lane_map[2*p +: 2] == 2'(l));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int l = 0; l < NL; l++) begin
        source_q[l] <= NP'(1) << l;
      end
    end else begin
      source_q <= source_next;
    end
  end

  // --------------------------------------------------------------------------
  // Lane multiplexers and output buffers
  // --------------------------------------------------------------------------
  // The port beat registers feed the lane buffers directly, so a beat leaves
  // on fab_out two edges after it enters the port's output register.
  logic [NL-1:0]      lane_valid;
  logic [BEAT_W-1:0]  lane_data [NL];
  logic [NL-1:0]      lane_room;
  logic [NL-1:0]      lane_room_next;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      logic [1:0] source_port;
      lane_valid[l] = 1'b0;
      lane_data[l]  = '0;
      source_port   = '0;
      for (int p = 0; p < NP; p++) begin
        if (source_q[l][p]) begin
          lane_valid[l] = lane_valid[l] | port_rx_beat_valid[p];
          lane_data[l]  = lane_data[l] | port_rx_beat_data[p*BEAT_W +: BEAT_W];
          source_port   = source_port | 2'(p);
        end
      end
      lane_data[l][BEAT_PORT_LSB +: 2] = source_port;
    end
  end

  for (genvar l = 0; l < NL; l++) begin : g_lane
    ctu_skid #(
      .WIDTH          (BEAT_W)
    ) u_out (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .in_valid       (lane_valid[l]),
      .in_data        (lane_data[l]),
      .in_ready       (lane_room[l]),
      .in_ready_next  (lane_room_next[l]),
      .out_valid      (fab_out_valid[l]),
      .out_data       (fab_out_data[l*BEAT_W +: BEAT_W]),
      .out_ready      (fab_out_ready[l])
    );
  end

  // Port ready
  // Each port gets its own copy of its lane's registered ready, so that the
  // port output leaves a register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_rx_beat_ready <= '0;
    end else begin
      for (int p = 0; p < NP; p++) begin
        logic room;
        room = 1'b0;
        for (int l = 0; l < NL; l++) begin
          room = room | (source_next[l][p] & lane_room_next[l]);
        end
        port_rx_beat_ready[p] <= room;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Last beats at the lane heads
  // --------------------------------------------------------------------------
  // last_at_head[l][d*NP + p] is set while lane l presents beat 3 of domain d
  // from port p. It moves at the edge at which fab_out_ready[l] is high.
  always_comb begin
    for (int l = 0; l < NL; l++) begin
      logic [DOM_W-1:0] head_domain;
      logic [1:0]       head_port;
      logic             head_last;
      head_domain     = fab_out_data[l*BEAT_W + BEAT_DOM_LSB +: DOM_W];
      head_port       = fab_out_data[l*BEAT_W + BEAT_PORT_LSB +: 2];
      head_last       = fab_out_valid[l] & (fab_out_data[l*BEAT_W + BEAT_INDEX_LSB +: 2] == 2'd3);
      last_at_head[l] = '0;
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        for (int p = 0; p < NP; p++) begin
          last_at_head[l][d*NP + p] = head_last && head_domain == DOM_W'(d) && head_port == 2'(p);
        end
      end
    end
  end

endmodule
