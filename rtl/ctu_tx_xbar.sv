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
  output logic [NUM_PORTS*4-1:0]            port_credit_take_domain,

  output logic [NUM_PORTS-1:0]              fabric_error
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
      .in_ready       (fab_in_ready[l]),
      .in_ready_next  (),
      .out_valid  (head_valid[l]),
      .out_data   ({head_domain[l], head_port[l], head_data[l]}),
      .out_ready  (head_pop[l])
    );
  end

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------
  // Each lane has at most one ungranted packet, because its buffer holds two
  // beats. When beat 0 moves on fab_in, the lane keeps its port and domain in
  // key_q and notes in ahead_q which lanes then held an older packet, without
  // comparing keys. The fab_in input budget leaves no room for the compare,
  // so older_q is formed from registers one cycle later. In that cycle the
  // lane requests nothing if a lower lane moved a beat 0 with it, and no
  // port and domain that another lane held waiting (block_q), which keeps a
  // lane that streams to one port at full rate. Keys and bits are cleared a
  // cycle after the grant, which the port, bound for four cycles, never sees.
  localparam int KEY_W = 2 + DOM_W;

  logic [NL-1:0][1:0]        in_count_q;
  logic [NL-1:0]             arrive;
  logic [NL-1:0]             arrive_q;
  logic [NL-1:0][KEY_W-1:0]  in_key;
  logic [NL-1:0]             in_good;
  logic [NP-1:0]             in_port [NL];
  logic [ND-1:0]             in_domain [NL];
  logic [NL-1:0][KEY_W-1:0]  key_q;
  logic [NP-1:0]             key_port_q [NL];
  logic [ND-1:0]             key_domain_q [NL];
  logic [NL-1:0]             key_live_q;
  logic [NL-1:0]             key_waiting;
  logic [NL-1:0]             lane_start;
  logic [NL-1:0]             lane_start_q;
  logic [NL-1:0][NL-1:0]     ahead_q;
  logic [NL-1:0][NL-1:0]     ahead_next;
  logic [NL-1:0][NL-1:0]     older_q;
  logic [NL-1:0][NL-1:0]     older_next;
  logic [NL-1:0]             lower_next;
  logic [NL-1:0]             lower_q;
  logic [NP*ND-1:0]          block_next [NL];
  logic [NP*ND-1:0]          block_q [NL];
  logic [NL-1:0]             held;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      in_key[l]      = fab_in_data[l*BEAT_W + BEAT_DOM_LSB +: KEY_W];
      in_good[l]     = 32'(in_key[l][DOM_W-1:0]) < ND;
      for (int p = 0; p < NP; p++) begin
        in_port[l][p] = (in_key[l][DOM_W +: 2] == 2'(p));
      end
      for (int d = 0; d < ND; d++) begin
        in_domain[l][d] = (in_key[l][DOM_W-1:0] == DOM_W'(d));
      end
      arrive[l]      = fab_in_valid[l] & fab_in_ready[l] & (in_count_q[l] == 2'd0);
      key_waiting[l] = key_live_q[l] & ~lane_start_q[l];
    end

    for (int l = 0; l < NL; l++) begin
      for (int m = 0; m < NL; m++) begin
        if (m == l) begin
          ahead_next[l][m] = 1'b0;
          older_next[l][m] = 1'b0;
        end else begin
          ahead_next[l][m] = key_waiting[m] | ((m < l) & arrive[m] & in_good[m]);
          if (arrive_q[l]) begin
            older_next[l][m] = ahead_q[l][m] & key_waiting[m] & key_live_q[l]
                             & (key_q[l] == key_q[m]);
          end else begin
            older_next[l][m] = older_q[l][m] & key_waiting[m];
          end
        end
      end
      held[l] = (|older_q[l]) | (arrive_q[l] & lower_q[l]);
    end

    for (int l = 0; l < NL; l++) begin
      lower_next[l] = 1'b0;
      block_next[l] = '0;
      for (int m = 0; m < NL; m++) begin
        if (m < l) begin
          lower_next[l] = lower_next[l] | (arrive[m] & in_good[m]);
        end
        if (m != l) begin
          for (int p = 0; p < NP; p++) begin
            block_next[l][p*ND +: ND] = block_next[l][p*ND +: ND]
                                      | ((key_waiting[m] & key_port_q[m][p]) ? key_domain_q[m] : '0);
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_count_q   <= '0;
      arrive_q     <= '0;
      key_live_q   <= '0;
      lane_start_q <= '0;
      older_q      <= '0;
      for (int l = 0; l < NL; l++) begin
        block_q[l] <= '0;
      end
    end else begin
      arrive_q     <= arrive;
      lane_start_q <= lane_start;
      for (int l = 0; l < NL; l++) begin
        block_q[l] <= arrive[l] ? block_next[l] : '0;
      end
      older_q      <= older_next;
      for (int l = 0; l < NL; l++) begin
        if (fab_in_valid[l] && fab_in_ready[l]) begin
          in_count_q[l] <= in_count_q[l] + 2'd1;
        end
        if (arrive[l]) begin
          key_live_q[l] <= in_good[l];
        end else if (lane_start_q[l]) begin
          key_live_q[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < NL; l++) begin
      if (arrive[l]) begin
        key_q[l]        <= in_key[l];
        key_port_q[l]   <= in_port[l];
        key_domain_q[l] <= in_domain[l];
        ahead_q[l]      <= ahead_next[l];
        lower_q[l]      <= lower_next[l];
      end
    end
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
  // above ND has no credit bit, so such a packet never requests a port.
  logic [NP-1:0]          busy_q;
  logic [NP-1:0][NL-1:0]  source_q;
  logic [NL-1:0]          lane_busy_q;
  logic [NL-1:0]          request [NP];

  always_comb begin
    for (int p = 0; p < NP; p++) begin
      for (int l = 0; l < NL; l++) begin
        request[p][l] = head_valid[l] & ~lane_busy_q[l] & ~held[l] & head_port[l][p]
                      & (|(head_domain[l] & credit_q[p*ND +: ND] & ~block_q[l][p*ND +: ND]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packets with a domain at or above ND
  // --------------------------------------------------------------------------
  // Such a packet is popped from its lane beat by beat as it arrives, and its
  // lane counts as busy meanwhile.
  logic [NL-1:0]          drop_start;
  logic [NL-1:0]          drop_move;
  logic [NL-1:0]          drop_end;
  logic [NL-1:0]          drop_q;
  logic [NL-1:0][1:0]     drop_count_q;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      drop_start[l] = head_valid[l] & ~lane_busy_q[l] & ~(|head_domain[l]);
      drop_move[l]  = drop_q[l] & head_valid[l];
      drop_end[l]   = drop_move[l] & (drop_count_q[l] == 2'd3);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drop_q       <= '0;
      drop_count_q <= '0;
    end else begin
      for (int l = 0; l < NL; l++) begin
        if (drop_start[l]) begin
          drop_q[l]       <= 1'b1;
          drop_count_q[l] <= 2'd1;
        end else if (drop_move[l]) begin
          drop_count_q[l] <= drop_count_q[l] + 2'd1;
          if (drop_end[l]) begin
            drop_q[l] <= 1'b0;
          end
        end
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
  // that the port is bound to. Each beat leaves with its place in the packet
  // as its index, so the port never splits or merges packets.
  logic [NP-1:0][1:0] beat_count_q;
  logic [NP-1:0]      stream_move;
  logic [NP-1:0]      load;
  logic [NL-1:0]      select [NP];
  logic [BEAT_W-1:0]  beat_next [NP];
  logic [DOM_W-1:0]   take_domain_next [NP];

  logic [NL-1:0]      lane_end;

  // Index check
  // Each lane's head index is compared with the place that the port expects,
  // from registers only, and the result is picked by the bound lane.
  logic [NL-1:0]      first_wrong;
  logic [NL-1:0]      stream_wrong [NP];
  logic [NP-1:0]      stream_bad;
  logic [NP-1:0]      index_bad_q;
  logic [NP-1:0]      index_bad_next;
  logic [NP-1:0]      packet_bad;
  logic [NP-1:0]      index_error;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      first_wrong[l] = head_data[l][BEAT_INDEX_LSB +: 2] != 2'd0;
    end
    for (int p = 0; p < NP; p++) begin
      for (int l = 0; l < NL; l++) begin
        stream_wrong[p][l] = head_data[l][BEAT_INDEX_LSB +: 2] != beat_count_q[p];
      end
      stream_bad[p]     = index_bad_q[p] | (|(source_q[p] & stream_wrong[p]));
      index_bad_next[p] = busy_q[p] ? stream_bad[p] : |(grant[p] & first_wrong);
      packet_bad[p]     = busy_q[p] & (beat_count_q[p] == 2'd3) & stream_bad[p];
    end
  end

  always_comb begin
    head_pop   = drop_start | drop_move;
    lane_start = '0;
    lane_end   = '0;
    for (int p = 0; p < NP; p++) begin
      select[p]      = grant[p] | (busy_q[p] ? source_q[p] : '0);
      stream_move[p] = busy_q[p] & (|(source_q[p] & head_valid))
                     & (~port_tx_beat_valid[p] | port_tx_beat_ready[p]);
      load[p]        = granted[p] | stream_move[p];
      index_error[p] = stream_move[p] & packet_bad[p];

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

      // A packet with a wrong index is flagged in bit 127 of its fourth beat,
      // which is zero in the beat format, so the port pins stay as they are.
      beat_next[p][BEAT_INDEX_LSB +: 2] = busy_q[p] ? beat_count_q[p] : 2'd0;
      beat_next[p][BEAT_W-1]            = packet_bad[p];

      head_pop   = head_pop | grant[p] | (stream_move[p] ? source_q[p] : '0);
      lane_start = lane_start | grant[p];
      if (stream_move[p] && beat_count_q[p] == 2'd3) begin
        lane_end = lane_end | source_q[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fabric errors
  // --------------------------------------------------------------------------
  // Packets dropped for their domain and packets with wrong indices are owed
  // to their port and sent one a cycle. A lane is used for four cycles at
  // least and gives at most one error a use, so no port is owed more than 7.
  localparam int OWED_W = 4;

  logic [NP-1:0][OWED_W-1:0]  error_owed_q;
  logic [NP-1:0][OWED_W-1:0]  error_new;
  logic [NP-1:0]              error_due;

  always_comb begin
    for (int p = 0; p < NP; p++) begin
      error_new[p] = OWED_W'(index_error[p]);
      for (int l = 0; l < NL; l++) begin
        error_new[p] = error_new[p] + OWED_W'(drop_start[l] & head_port[l][p]);
      end
      error_due[p] = error_owed_q[p] != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_owed_q <= '0;
      fabric_error <= '0;
    end else begin
      for (int p = 0; p < NP; p++) begin
        error_owed_q[p] <= error_owed_q[p] + error_new[p] - OWED_W'(error_due[p]);
      end
      fabric_error <= error_due;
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
      index_bad_q            <= '0;
    end else begin
      lane_busy_q <= (lane_busy_q & ~lane_end & ~drop_end) | lane_start | drop_start;

      for (int p = 0; p < NP; p++) begin
        if (load[p]) begin
          index_bad_q[p] <= index_bad_next[p];
        end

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
