// ============================================================================
// ctu_tx.sv : transmit staging, flit framing and PHY output
// ============================================================================
module ctu_tx
  import ctu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            link_state,
  input  logic                  data_seen,

  // Beats from the scheduler
  input  logic                  tx_beat_valid,
  input  logic [BEAT_W-1:0]     tx_beat_data,
  output logic                  tx_beat_ready,

  // Transmit cycle preset
  input  logic                  cfg_preset_valid,
  input  logic [3:0]            cfg_preset_domain,
  input  logic [15:0]           cfg_preset_cycle,

  // Credit returns
  input  logic [3:0]            return_valid,
  input  logic [15:0]           return_domain,
  input  logic [15:0]           return_count,
  output logic [3:0]            return_taken,
  output logic                  refund_valid,
  output logic [DOM_W-1:0]      refund_domain,

  // PHY
  output logic [FLIT_W-1:0]     phy_tx_data,
  output logic                  training_sent,
  output logic                  ev_tx_packet
);

  localparam int ND = NUM_DOMAINS;

  localparam logic [1:0] LINK_ACK   = 2'd1;
  localparam logic [1:0] LINK_UP    = 2'd2;
  localparam logic [1:0] LINK_ERROR = 2'd3;

  // Up and Error send no training. They carry packets and credits only once
  // the partner's data has been seen, because until then the partner may
  // still be in Ack and would drop them.
  logic link_active;

  assign link_active = link_state == LINK_UP || link_state == LINK_ERROR;

  // --------------------------------------------------------------------------
  // Beat intake
  // --------------------------------------------------------------------------
  // The scheduler numbers the beats by their place in the packet and flags
  // the fourth beat of a packet whose own indices were wrong.
  logic              beat_accept;
  logic [1:0]        beat_index;
  logic [DOM_W-1:0]  beat_domain;
  logic              beat_flagged;
  logic              unused_beat_fields;

  assign beat_accept        = tx_beat_valid && tx_beat_ready;
  assign beat_index         = tx_beat_data[BEAT_INDEX_LSB +: 2];
  assign beat_domain        = tx_beat_data[BEAT_DOM_LSB +: DOM_W];
  assign beat_flagged       = tx_beat_data[BEAT_W-1];
  assign unused_beat_fields = ^{tx_beat_data[BEAT_W-2:BEAT_CYCLE_LSB], tx_beat_data[BEAT_PORT_LSB +: 2]};

  // Transmit cycle counters
  logic [CYCLE_W-1:0]  tx_cycle [ND];
  logic [CYCLE_W-1:0]  stamp;

  always_comb begin
    stamp = '0;
    for (int d = 0; d < ND; d++) begin
      if (beat_domain == 4'(d)) begin
        stamp = tx_cycle[d];
      end
    end
  end

  // A preset wins over a packet of the same domain in the same cycle, and
  // that packet keeps the old stamp.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int d = 0; d < ND; d++) begin
        tx_cycle[d] <= '0;
      end
    end else begin
      for (int d = 0; d < ND; d++) begin
        if (cfg_preset_valid && cfg_preset_domain == 4'(d)) begin
          tx_cycle[d] <= cfg_preset_cycle;
        end else if (beat_accept && beat_index == 2'd0 && beat_domain == 4'(d)) begin
          tx_cycle[d] <= tx_cycle[d] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging buffers
  // --------------------------------------------------------------------------
  // Two buffers of one packet each. Every beat slice has its own clock gate
  // and is written once a packet.
  logic [1:0][3:0][SIG_BEAT_W-1:0]  staged_signals;
  logic [1:0][DOM_W-1:0]            staged_domain;
  logic [1:0][CYCLE_W-1:0]          staged_cycle;
  logic [1:0][3:0]                  beat_write;
  logic                             fill_pointer;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic                   beat_clk;
      logic [SIG_BEAT_W-1:0]  signals;

      assign beat_write[b][k] = beat_accept && fill_pointer == 1'(b) && beat_index == 2'(k);

      ctu_clock_gate u_gate (
        .clk          (core_clk),
        .enable       (beat_write[b][k]),
        .test_enable  (scan_en),
        .gated_clk    (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        signals <= tx_beat_data[SIG_BEAT_W-1:0];
      end

      assign staged_signals[b][k] = signals;

      if (k == 0) begin : g_header
        logic [DOM_W-1:0]    domain;
        logic [CYCLE_W-1:0]  cycle;

        always_ff @(posedge beat_clk) begin
          domain <= beat_domain;
          cycle  <= stamp;
        end

        assign staged_domain[b] = domain;
        assign staged_cycle[b]  = cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer control
  // --------------------------------------------------------------------------
  // A buffer counts as free once its header has left. Its next packet's beat
  // 0 then arrives one cycle later at the earliest, and beat k never lands
  // before flit k of the old packet has been read, so the rest of the old
  // packet is still intact when it is sent.
  logic [1:0]  buffer_full;
  logic        fill_active;
  logic        send_pointer;
  logic        start_packet;

  // One-hot buffer selects of the flit sent next, registered a cycle ahead.
  // The waiting flags repeat them for the control logic and the CRC inputs,
  // which keeps the wide data fanout of the selects off those paths.
  logic        header_waiting;
  logic        middle_waiting;
  logic        last_waiting;
  logic [1:0]  header_select;
  logic [1:0]  middle1_select;
  logic [1:0]  middle2_select;
  logic [1:0]  last_select;

  logic [1:0]  full_next;
  logic        fill_pointer_next;
  logic        fill_active_next;
  logic        send_pointer_next;
  logic        send_active_next;
  logic        send_active;

  assign start_packet     = data_seen && header_waiting;
  assign send_active_next = start_packet || middle1_select != '0 || middle2_select != '0;
  assign send_active      = middle_waiting || last_waiting;

  // Packets staged while the link is closed are dropped, because their
  // credits belong to a link state that no longer holds.
  always_comb begin
    full_next         = buffer_full;
    fill_pointer_next = fill_pointer;
    fill_active_next  = fill_active;
    send_pointer_next = send_pointer;

    if (start_packet) begin
      full_next[send_pointer] = 1'b0;
      send_pointer_next       = !send_pointer;
    end

    if (beat_accept) begin
      fill_active_next = beat_index != 2'd3;
      if (beat_index == 2'd3 && !beat_flagged) begin
        full_next[fill_pointer] = 1'b1;
        fill_pointer_next       = !fill_pointer;
      end
    end

    if (!data_seen) begin
      full_next         = '0;
      send_pointer_next = fill_pointer_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_full    <= '0;
      fill_pointer   <= 1'b0;
      fill_active    <= 1'b0;
      send_pointer   <= 1'b0;
      tx_beat_ready  <= 1'b0;
      header_waiting <= 1'b0;
      middle_waiting <= 1'b0;
      last_waiting   <= 1'b0;
      header_select  <= '0;
      middle1_select <= '0;
      middle2_select <= '0;
      last_select    <= '0;
    end else begin
      buffer_full    <= full_next;
      fill_pointer   <= fill_pointer_next;
      fill_active    <= fill_active_next;
      send_pointer   <= send_pointer_next;
      tx_beat_ready  <= fill_active_next || !full_next[fill_pointer_next];
      header_waiting <= !send_active_next && full_next[send_pointer_next];
      middle_waiting <= start_packet || middle1_select != '0;
      last_waiting   <= middle2_select != '0;
      for (int b = 0; b < 2; b++) begin
        header_select[b]  <= !send_active_next && full_next[b] && send_pointer_next == 1'(b);
        middle1_select[b] <= start_packet && send_pointer == 1'(b);
      end
      middle2_select <= middle1_select;
      last_select    <= middle2_select;
    end
  end

  // --------------------------------------------------------------------------
  // Credit refund
  // --------------------------------------------------------------------------
  // A flagged packet is dropped after its fourth beat, and its buffer is
  // filled again by the next packet. Its credit goes back only if data_seen
  // held from its first beat to its fourth, because a credit taken before a
  // retrain belongs to the old link and the reload has replaced it.
  logic credit_current;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_current <= 1'b0;
      refund_valid   <= 1'b0;
    end else begin
      credit_current <= data_seen && (credit_current || (beat_accept && beat_index == 2'd0));
      refund_valid   <= beat_accept && beat_index == 2'd3 && beat_flagged && credit_current && data_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_accept && beat_index == 2'd3) begin
      refund_domain <= staged_domain[fill_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Flits
  // --------------------------------------------------------------------------
  logic [95:0]           header_signals;
  logic [DOM_W-1:0]      header_domain;
  logic [CYCLE_W-1:0]    header_cycle;
  logic [FLIT_W-1:0]     header_flit;
  logic [FLIT_W-1:0]     data_flit;
  logic [95:0]           last_data;
  logic [95:0]           credit_data;
  logic [FLIT_W-1:0]     training_flit;
  logic [31:0]           training_word;
  logic [2:0]            train_seq;
  logic [31:0]           crc_q;
  logic [31:0]           crc_flit;
  logic [31:0]           crc_last;
  logic [8:0]            return_field [4];

  // Buffer reads
  always_comb begin
    header_signals = '0;
    header_domain  = '0;
    header_cycle   = '0;
    data_flit      = '0;
    last_data      = '0;
    for (int b = 0; b < 2; b++) begin
      if (header_select[b]) begin
        header_signals = header_signals | staged_signals[b][0][95:0];
        header_domain  = header_domain | staged_domain[b];
        header_cycle   = header_cycle | staged_cycle[b];
      end
      if (middle1_select[b]) begin
        data_flit = data_flit | {staged_signals[b][1], staged_signals[b][0][111:96]};
      end
      if (middle2_select[b]) begin
        data_flit = data_flit | {staged_signals[b][3][15:0], staged_signals[b][2]};
      end
      if (last_select[b]) begin
        last_data = last_data | staged_signals[b][3][111:16];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      return_field[i] = return_valid[i] ? {return_count[4*i +: 4], return_domain[4*i +: 4], 1'b1} : 9'd0;
    end
  end

  // Header and first signals
  assign header_flit = {header_signals, return_field[0], header_cycle, header_domain, FLIT_PACKET};

  // Credit flit below its CRC
  assign credit_data = {57'd0, return_field[3], return_field[2], return_field[1], return_field[0], FLIT_CREDIT};

  // Training word on every lane
  assign training_word = {TRAIN_CODE, 7'd0, link_state == LINK_ACK, 5'd0, train_seq};
  assign training_flit = {4{training_word}};

  // --------------------------------------------------------------------------
  // CRC-32
  // --------------------------------------------------------------------------
  // The header and the middle flits share one 128-bit step, and the last flit
  // shares a 96-bit step with the credit flit, which is never sent while a
  // packet is leaving.
  ctu_crc32_step #(
    .WIDTH    (FLIT_W)
  ) u_crc_flit (
    .crc_in   (middle_waiting ? crc_q : CRC_INIT),
    .data     (middle_waiting ? data_flit : header_flit),
    .crc_out  (crc_flit)
  );

  ctu_crc32_step #(
    .WIDTH    (96)
  ) u_crc_last (
    .crc_in   (last_waiting ? crc_q : CRC_INIT),
    .data     (last_waiting ? last_data : credit_data),
    .crc_out  (crc_last)
  );

  always_ff @(posedge core_clk) begin
    if (start_packet || middle_waiting) begin
      crc_q <= crc_flit;
    end
  end

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------
  // A packet already on the wire is finished before training starts, so the
  // partner sees it whole and then training, which it takes as a retrain
  // rather than a CRC error.
  logic [FLIT_W-1:0]  flit_next;

  always_comb begin
    return_taken = '0;
    if (middle_waiting) begin
      flit_next = data_flit;
    end else if (last_waiting) begin
      flit_next = {crc_last, last_data};
    end else if (!link_active) begin
      flit_next = training_flit;
    end else if (start_packet) begin
      flit_next       = header_flit;
      return_taken[0] = return_valid[0];
    end else if (data_seen && return_valid[0]) begin
      flit_next    = {crc_last, credit_data};
      return_taken = return_valid;
    end else begin
      flit_next = '0;
    end
  end

  assign training_sent = !send_active && !link_active;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      train_seq    <= 3'd0;
      phy_tx_data  <= '0;
      ev_tx_packet <= 1'b0;
    end else begin
      if (!send_active && !link_active) begin
        train_seq <= train_seq + 3'd1;
      end
      phy_tx_data  <= flit_next;
      ev_tx_packet <= last_waiting;
    end
  end

endmodule
