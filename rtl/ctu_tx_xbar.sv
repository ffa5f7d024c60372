// ============================================================================
// ctu_tx_xbar.sv : transmit crossbar from fab_in to ports
// ============================================================================
module ctu_tx_xbar
  import ctu_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  input  logic [NUM_LANES-1:0]              fab_in_valid,
  output logic [NUM_LANES-1:0]              fab_in_ready,
  input  logic [NUM_LANES*BEAT_W-1:0]       fab_in_data,

  output logic [NUM_PORTS-1:0]              port_tx_beat_valid,
  output logic [NUM_PORTS*BEAT_W-1:0]       port_tx_beat_data,
  input  logic [NUM_PORTS-1:0]              port_tx_beat_ready,
  input  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_credit_avail,
  output logic [NUM_PORTS-1:0]              port_credit_take_valid,
  output logic [NUM_PORTS*4-1:0]            port_credit_take_domain
);

  localparam int ND = NUM_DOMAINS;
  localparam int NP = NUM_PORTS;
  localparam int NL = NUM_LANES;

  // --------------------------------------------------------------------------
  // Lane input buffers
  // --------------------------------------------------------------------------
  // The destination port and the domain are decoded to one-hot on the way in
  // and buffered with the beat, so the grant starts from registers.
  localparam int LANE_W = BEAT_W + NP + ND;

  logic [NL-1:0]      head_valid;
  logic [BEAT_W-1:0]  head_data [NL];
  logic [NP-1:0]      head_port [NL];
  logic [ND-1:0]      head_domain [NL];
  logic [NL-1:0]      head_pop;

  for (genvar l = 0; l < NL; l++) begin : g_lane
    logic [BEAT_W-1:0]  beat;
    logic [NP-1:0]      port_hot;
    logic [ND-1:0]      domain_hot;

    assign beat = fab_in_data[l*BEAT_W +: BEAT_W];

    always_comb begin
      for (int p = 0; p < NP; p++) begin
        port_hot[p] = (beat[BEAT_PORT_LSB +: 2] == 2'(p));
      end
      for (int d = 0; d < ND; d++) begin
        domain_hot[d] = (beat[BEAT_DOM_LSB +: DOM_W] == 4'(d));
      end
    end

    ctu_skid #(
      .WIDTH      (LANE_W)
    ) u_in (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .in_valid   (fab_in_valid[l]),
      .in_data    ({domain_hot, port_hot, beat}),
      .in_ready   (fab_in_ready[l]),
      .out_valid  (head_valid[l]),
      .out_data   ({head_domain[l], head_port[l], head_data[l]}),
      .out_ready  (head_pop[l])
    );
  end

  // --------------------------------------------------------------------------
  // Credit copy
  // --------------------------------------------------------------------------
  // credit_avail is registered here because its late arrival, the grant and
  // the 128-bit beat select do not fit one cycle. A port stays bound for four
  // cycles per packet, so the next grant sees a take as long as the port's
  // credit_avail follows it within two cycles.
  logic [NP*ND-1:0]  credit_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= port_credit_avail;
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // An idle lane holds beat 0 of its next packet at its head. A domain at or
  // above ND has no credit bit, so such a packet is never granted.
  logic [NP-1:0]          busy_q;
  logic [NP-1:0][NL-1:0]  source_q;
  logic [NL-1:0]          lane_busy_q;
  logic [NL-1:0]          request [NP];

  always_comb begin
    for (int p = 0; p < NP; p++) begin
      for (int l = 0; l < NL; l++) begin
        request[p][l] = head_valid[l] & ~lane_busy_q[l] & head_port[l][p]
                      & (|(head_domain[l] & credit_q[p*ND +: ND]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round robin per port
  // --------------------------------------------------------------------------
  logic [NL-1:0]          pick [NP];
  logic [NL-1:0]          pick_mask [NP];
  logic [NP-1:0][NL-1:0]  rr_mask_q;
  logic [NL-1:0]          grant [NP];
  logic [NP-1:0]          granted;

  for (genvar p = 0; p < NP; p++) begin : g_arbiter
    ctu_rr_pick #(
      .WIDTH          (NL)
    ) u_pick (
      .request        (request[p]),
      .priority_mask  (rr_mask_q[p]),
      .grant          (pick[p]),
      .next_mask      (pick_mask[p])
    );

    assign grant[p]   = (!busy_q[p] && port_tx_beat_ready[p]) ? pick[p] : '0;
    assign granted[p] = |grant[p];
  end

  // --------------------------------------------------------------------------
  // Beat movement
  // --------------------------------------------------------------------------
  // Beat 0 moves in the grant cycle and beats 1 to 3 follow from the lane
  // that the port is bound to.
  logic [NP-1:0][1:0] beat_count_q;
  logic [NP-1:0]      stream_move;
  logic [NP-1:0]      load;
  logic [NL-1:0]      select [NP];
  logic [BEAT_W-1:0]  beat_next [NP];
  logic [DOM_W-1:0]   take_domain_next [NP];

  logic [NL-1:0]      lane_start;
  logic [NL-1:0]      lane_end;

  always_comb begin
    head_pop   = '0;
    lane_start = '0;
    lane_end   = '0;
    for (int p = 0; p < NP; p++) begin
      select[p]      = grant[p] | (busy_q[p] ? source_q[p] : '0);
      stream_move[p] = busy_q[p] & (|(source_q[p] & head_valid))
                     & (~port_tx_beat_valid[p] | port_tx_beat_ready[p]);
      load[p]        = granted[p] | stream_move[p];

      beat_next[p]        = '0;
      take_domain_next[p] = '0;
      for (int l = 0; l < NL; l++) begin
        if (select[p][l]) begin
          beat_next[p] = beat_next[p] | head_data[l];
        end
        if (grant[p][l]) begin
          take_domain_next[p] = take_domain_next[p] | head_data[l][BEAT_DOM_LSB +: DOM_W];
        end
      end

      head_pop   = head_pop | grant[p] | (stream_move[p] ? source_q[p] : '0);
      lane_start = lane_start | grant[p];
      if (stream_move[p] && beat_count_q[p] == 2'd3) begin
        lane_end = lane_end | source_q[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port state
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy_q                 <= '0;
      source_q               <= '0;
      beat_count_q           <= '0;
      rr_mask_q              <= '0;
      lane_busy_q            <= '0;
      port_tx_beat_valid     <= '0;
      port_credit_take_valid <= '0;
    end else begin
      lane_busy_q <= (lane_busy_q & ~lane_end) | lane_start;

      for (int p = 0; p < NP; p++) begin
        if (granted[p]) begin
          busy_q[p]       <= 1'b1;
          source_q[p]     <= grant[p];
          beat_count_q[p] <= 2'd1;
          rr_mask_q[p]    <= pick_mask[p];
        end else if (stream_move[p]) begin
          beat_count_q[p] <= beat_count_q[p] + 2'd1;
          if (beat_count_q[p] == 2'd3) begin
            busy_q[p] <= 1'b0;
          end
        end

        if (load[p]) begin
          port_tx_beat_valid[p] <= 1'b1;
        end else if (port_tx_beat_ready[p]) begin
          port_tx_beat_valid[p] <= 1'b0;
        end
      end
      port_credit_take_valid <= granted;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < NP; p++) begin
      if (load[p]) begin
        port_tx_beat_data[p*BEAT_W +: BEAT_W] <= beat_next[p];
      end
      if (granted[p]) begin
        port_credit_take_domain[4*p +: 4] <= take_domain_next[p];
      end
    end
  end

endmodule
