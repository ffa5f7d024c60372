// ============================================================================
// ctu_rx_packet.sv : receive framing, CRC and sequence check
// ============================================================================
module ctu_rx_packet
  import ctu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Deskewed flits
  input  logic [FLIT_W-1:0]             rx_flit,
  input  logic                          rx_valid,
  input  logic                          rx_training,

  // Link
  input  logic [1:0]                    link_state,
  output logic                          rx_body,
  output logic                          rx_idle,
  output logic                          rx_error,

  // Queue
  input  logic [NUM_DOMAINS-1:0]        dom_full,
  input  logic [NUM_DOMAINS-1:0]        flush_stop,
  output logic                          pkt_valid,
  output logic [DOM_W-1:0]              pkt_domain,
  output logic [4*ENTRY_DATA_W-1:0]     pkt_entries,

  // Credit returns
  output logic [3:0]                    rx_credit_valid,
  output logic [4*DOM_W-1:0]            rx_credit_domain,
  output logic [15:0]                   rx_credit_count,

  // Preset
  input  logic                          cfg_preset_valid,
  input  logic [DOM_W-1:0]              cfg_preset_domain,
  input  logic [CYCLE_W-1:0]            cfg_preset_cycle,

  // Status
  output logic [NUM_DOMAINS-1:0]        seq_halt,
  output logic                          ev_rx_packet,
  output logic                          ev_seq_error,
  output logic                          pkt_dropped
);

  localparam logic [1:0] STATE_UP = 2'd2;

  // Framing and header
  logic [1:0]               flit_index;
  logic [DOM_W-1:0]         header_domain;
  logic [CYCLE_W-1:0]       header_cycle;
  logic                     header_domain_bad;
  logic                     header_credit_valid;
  logic [DOM_W-1:0]         header_credit_domain;
  logic [3:0]               header_credit_count;
  logic                     cycle_match;
  logic                     halt_held;

  // Staging and CRC
  logic [95:0]              stage_flit0;
  logic [FLIT_W-1:0]        stage_flit1;
  logic [FLIT_W-1:0]        stage_flit2;
  logic [31:0]              crc_running;
  logic [SIG_PKT_W-1:0]     pkt_signals;
  logic [5:0]               pkt_cycle;
  logic                     header_clk;
  logic                     body1_clk;
  logic                     body2_clk;
  logic                     packet_clk;

  // Per-domain receive state
  logic [CYCLE_W-1:0]       expected_cycle [NUM_DOMAINS];

  logic                     up_ok;
  logic [2:0]               flit_type;
  logic                     outside_packet;
  logic                     header_start;
  logic                     credit_flit;
  logic                     last_flit;
  logic                     flit_bad;

  logic [DOM_W-1:0]         flit_domain;
  logic [CYCLE_W-1:0]       flit_cycle;
  logic [CYCLE_W-1:0]       expected_read;
  logic                     halt_read;
  logic                     preset_on_flit;
  logic                     preset_on_header;
  logic                     preset_match;

  logic [31:0]              crc_step_base;
  logic [31:0]              crc_flit_next;
  logic [31:0]              crc_check_base;
  logic [31:0]              crc_base_part;
  logic [31:0]              crc_data_part;
  logic                     crc_ok;

  logic                     full_now;
  logic                     match_now;
  logic                     halt_now;
  logic                     packet_clean;
  logic                     accept_ready;
  logic                     seq_fail_ready;
  logic                     pkt_accept;
  logic                     seq_fail;
  logic                     error_next;
  logic [3:0]               credit_valid_next;

  // Flit classes
  assign up_ok          = (link_state == STATE_UP) && !rx_error;
  assign flit_type      = rx_flit[2:0];
  assign outside_packet = rx_valid && up_ok && (flit_index == 2'd0) && !rx_training;
  assign header_start   = outside_packet && (flit_type == FLIT_PACKET);
  assign credit_flit    = outside_packet && (flit_type == FLIT_CREDIT);
  assign last_flit      = rx_valid && up_ok && (flit_index == 2'd3);
  assign rx_body        = (flit_index != 2'd0);
  assign rx_idle        = outside_packet && (rx_flit == '0);

  always_comb begin
    flit_bad = 1'b0;
    if (outside_packet) begin
      if (flit_type == FLIT_IDLE) begin
        flit_bad = |rx_flit;
      end else if (flit_type != FLIT_PACKET && flit_type != FLIT_CREDIT) begin
        flit_bad = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flit_index <= 2'd0;
    end else if (!rx_valid || !up_ok) begin
      flit_index <= 2'd0;
    end else if (flit_index != 2'd0) begin
      flit_index <= flit_index + 2'd1;
    end else if (header_start) begin
      flit_index <= 2'd1;
    end
  end

  // CRC, one flit a cycle
  assign crc_step_base = (flit_index == 2'd0) ? CRC_INIT : crc_running;

  ctu_crc32_step #(
    .WIDTH    (FLIT_W)
  ) u_crc_flit (
    .crc_in   (crc_step_base),
    .data     (rx_flit),
    .crc_out  (crc_flit_next)
  );

  always_ff @(posedge core_clk) begin
    if (header_start || flit_index == 2'd1 || flit_index == 2'd2) begin
      crc_running <= crc_flit_next;
    end
  end

  // The final check splits the CRC into its running part and its data part,
  // so that only the 96-bit data tree of the last flit stands in front of
  // the compare. A credit flit takes the same tree with the start value.
  assign crc_check_base = (flit_index == 2'd3) ? crc_running : CRC_INIT;

  ctu_crc32_step #(
    .WIDTH    (96)
  ) u_crc_base (
    .crc_in   (crc_check_base),
    .data     (96'd0),
    .crc_out  (crc_base_part)
  );

  ctu_crc32_step #(
    .WIDTH    (96)
  ) u_crc_data (
    .crc_in   (32'd0),
    .data     (rx_flit[95:0]),
    .crc_out  (crc_data_part)
  );

  assign crc_ok = ((crc_base_part ^ crc_data_part) == rx_flit[127:96]);

  // Header decode and early sequence lookup
  assign flit_domain      = rx_flit[6:3];
  assign flit_cycle       = rx_flit[22:7];
  assign preset_on_flit   = cfg_preset_valid && (cfg_preset_domain == flit_domain);
  assign preset_on_header = cfg_preset_valid && (cfg_preset_domain == header_domain);
  assign preset_match     = (header_cycle == cfg_preset_cycle);

  always_comb begin
    expected_read = '0;
    halt_read     = 1'b0;
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      if (flit_domain == DOM_W'(domain)) begin
        expected_read = expected_cycle[domain];
        halt_read     = seq_halt[domain];
      end
    end
  end

  ctu_clock_gate u_header_gate (
    .clk          (core_clk),
    .enable       (header_start),
    .test_enable  (scan_en),
    .gated_clk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_domain        <= flit_domain;
    header_cycle         <= flit_cycle;
    header_domain_bad    <= ({1'b0, flit_domain} >= 5'(NUM_DOMAINS));
    header_credit_valid  <= rx_flit[23];
    header_credit_domain <= rx_flit[27:24];
    header_credit_count  <= rx_flit[31:28];
    stage_flit0          <= rx_flit[127:32];
  end

  // A preset that arrives while the packet is in flight replaces the
  // expected cycle read at its header.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cycle_match <= 1'b0;
      halt_held   <= 1'b0;
    end else if (header_start) begin
      cycle_match <= preset_on_flit ? (flit_cycle == cfg_preset_cycle) : (flit_cycle == expected_read);
      halt_held   <= halt_read && !preset_on_flit;
    end else if (preset_on_header) begin
      cycle_match <= preset_match;
      halt_held   <= 1'b0;
    end
  end

  // Staging
  ctu_clock_gate u_body1_gate (
    .clk          (core_clk),
    .enable       (flit_index == 2'd1),
    .test_enable  (scan_en),
    .gated_clk    (body1_clk)
  );

  ctu_clock_gate u_body2_gate (
    .clk          (core_clk),
    .enable       (flit_index == 2'd2),
    .test_enable  (scan_en),
    .gated_clk    (body2_clk)
  );

  always_ff @(posedge body1_clk) begin
    stage_flit1 <= rx_flit;
  end

  always_ff @(posedge body2_clk) begin
    stage_flit2 <= rx_flit;
  end

  // Final check
  always_comb begin
    full_now = 1'b0;
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      if (header_domain == DOM_W'(domain)) begin
        full_now = dom_full[domain];
      end
    end
  end

  assign match_now      = preset_on_header ? preset_match : cycle_match;
  assign halt_now       = halt_held && !preset_on_header;
  assign packet_clean   = last_flit && !header_domain_bad && !full_now;
  assign accept_ready   = packet_clean && match_now && !halt_now;
  assign seq_fail_ready = packet_clean && !match_now && !halt_now;

  assign pkt_accept     = accept_ready && crc_ok;
  assign seq_fail       = seq_fail_ready && crc_ok;

  assign error_next     = flit_bad
                       || (credit_flit && !crc_ok)
                       || (last_flit && (header_domain_bad || full_now || !crc_ok));

  always_comb begin
    credit_valid_next = '0;
    if (credit_flit) begin
      for (int k = 0; k < 4; k++) begin
        credit_valid_next[k] = rx_flit[9*k+3] && ({1'b0, rx_flit[9*k+7 -: 4]} < 5'(NUM_DOMAINS)) && crc_ok;
      end
    end else begin
      credit_valid_next[0] = packet_clean && header_credit_valid && ({1'b0, header_credit_domain} < 5'(NUM_DOMAINS)) && crc_ok;
    end
  end

  // Cycle 3 register
  // A flush that stops domains counts one sequence error, which it shares
  // with a packet's own sequence error raised in the flush cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pkt_valid       <= 1'b0;
      ev_seq_error    <= 1'b0;
      pkt_dropped     <= 1'b0;
      rx_error        <= 1'b0;
      rx_credit_valid <= '0;
    end else begin
      pkt_valid       <= pkt_accept;
      ev_seq_error    <= seq_fail || (flush_stop != '0 && !ev_seq_error);
      pkt_dropped     <= packet_clean && crc_ok && (halt_now || !match_now);
      rx_error        <= error_next;
      rx_credit_valid <= credit_valid_next;
    end
  end

  ctu_clock_gate u_packet_gate (
    .clk          (core_clk),
    .enable       (last_flit),
    .test_enable  (scan_en),
    .gated_clk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    pkt_domain  <= header_domain;
    pkt_cycle   <= header_cycle[5:0];
    pkt_signals <= {rx_flit[95:0], stage_flit2, stage_flit1, stage_flit0};
  end

  always_ff @(posedge core_clk) begin
    if (credit_flit) begin
      for (int k = 0; k < 4; k++) begin
        rx_credit_domain[4*k +: 4] <= rx_flit[9*k+7 -: 4];
        rx_credit_count[4*k +: 4]  <= rx_flit[9*k+11 -: 4];
      end
    end else if (last_flit) begin
      rx_credit_domain[3:0] <= header_credit_domain;
      rx_credit_count[3:0]  <= header_credit_count;
    end
  end

  assign ev_rx_packet = pkt_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pkt_entries[ENTRY_DATA_W*k +: ENTRY_DATA_W] = {pkt_cycle, 2'(k), pkt_signals[SIG_BEAT_W*k +: SIG_BEAT_W]};
    end
  end

  // Expected cycle and halt per domain
  // A packet accepted in the cycle of a preset of its domain was checked
  // against the preset cycle, so its increment takes priority. A flush
  // stops the domains whose queued slots it discards, since their expected
  // cycles have passed cycles that the fabric never receives.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seq_halt <= '0;
      for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
        expected_cycle[domain] <= '0;
      end
    end else begin
      for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
        if (cfg_preset_valid && cfg_preset_domain == DOM_W'(domain)) begin
          expected_cycle[domain] <= cfg_preset_cycle;
          seq_halt[domain]       <= 1'b0;
        end
        if (header_domain == DOM_W'(domain)) begin
          if (pkt_accept) begin
            expected_cycle[domain] <= header_cycle + 16'd1;
          end
          if (seq_fail) begin
            seq_halt[domain] <= 1'b1;
          end
        end
        if (flush_stop[domain]) begin
          seq_halt[domain] <= 1'b1;
        end
      end
    end
  end

endmodule
