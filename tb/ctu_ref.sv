// ============================================================================
// ctu_ref.sv : Incheon-CTU reference model at the pins
// ============================================================================
package ctu_ref;

  import ctu_pkg::NUM_DOMAINS;

  // ==========================================================================
  // Sizes and types
  // ==========================================================================
  localparam int ND    = NUM_DOMAINS;
  localparam int SPD   = 64 / ND;
  localparam int PORTS = 4;
  localparam int LANES = 4;

  typedef logic [127:0] flit_t;
  typedef logic [127:0] beat_t;
  typedef logic [447:0] signals_t;
  typedef logic [511:0] packet_t;

  typedef struct {
    int       dom;
    int       cycle;
    signals_t sig;
    longint   arrival;
    packet_t  flips;
  } rx_packet_t;

  typedef struct {
    int       port;
    int       dom;
    int       lane;
    signals_t sig;
    longint   accepted;
    longint   complete;
    bit       wrong_order;
  } tx_packet_t;

  typedef struct {
    int     lane;
    int     port;
    int     dom;
    longint accepted;
    longint header_seen;
    bit     stalled;
  } lone_packet_t;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_DOM_ACTIVE = 12'h004;
  localparam logic [11:0] REG_LANE_MAP   = 12'h008;
  localparam logic [11:0] REG_PRESET     = 12'h00C;
  localparam logic [11:0] REG_RETRAIN    = 12'h010;
  localparam logic [11:0] REG_MBIST      = 12'h014;
  localparam logic [11:0] REG_STATUS     = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] REG_SEQ_ERR    = 12'h024;
  localparam logic [11:0] REG_RELEASES   = 12'h028;
  localparam logic [11:0] REG_EXPECT     = 12'h040;
  localparam logic [11:0] REG_CYCLE      = 12'h080;
  localparam logic [11:0] REG_COUNT      = 12'h100;

  localparam logic [31:0] ID_VALUE       = {16'hC7D0, 8'h03, 8'(ND)};
  localparam logic [31:0] LANE_MAP_RESET = 32'h0000_00E4;

  localparam int COUNT_RX       = 0;
  localparam int COUNT_TX       = 1;
  localparam int COUNT_LINK_ERR = 2;
  localparam int COUNT_ECC_CORR = 3;
  localparam int COUNT_UNCORR   = 4;
  localparam int COUNT_SEQ_ERR  = 5;
  localparam int COUNT_LINK_DN  = 6;
  localparam int COUNT_FAB_ERR  = 7;

  localparam int IRQ_LINK_ERR   = 0;
  localparam int IRQ_LINK_DOWN  = 4;
  localparam int IRQ_SEQ_ERR    = 8;
  localparam int IRQ_UNCORR     = 9;
  localparam int IRQ_FAB_ERR    = 10;
  localparam logic [31:0] IRQ_ALL = 32'h0000_07FF;

  function automatic logic [11:0] expect_addr(int d);
    return REG_EXPECT + 12'(4 * d);
  endfunction

  function automatic logic [11:0] cycle_addr(int d);
    return REG_CYCLE + 12'(4 * d);
  endfunction

  function automatic logic [11:0] count_addr(int p, int k);
    return REG_COUNT + 12'(32 * p + 4 * k);
  endfunction

  function automatic bit reg_listed(logic [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 0;
    if (addr <= REG_RELEASES)
      return 1;
    if (addr >= REG_EXPECT && addr < REG_EXPECT + 12'(4 * ND))
      return 1;
    if (addr >= REG_CYCLE && addr < REG_CYCLE + 12'(4 * ND))
      return 1;
    if (addr >= REG_COUNT && addr < REG_COUNT + 12'h080)
      return 1;
    return 0;
  endfunction

  function automatic bit reg_read_only(logic [11:0] addr);
    return addr == REG_ID || addr == REG_STATUS || addr == REG_SEQ_ERR
        || (addr >= REG_CYCLE && addr < REG_CYCLE + 12'(4 * ND));
  endfunction

  function automatic bit lane_map_valid(logic [7:0] map);
    logic [3:0] seen = '0;
    for (int p = 0; p < PORTS; p++)
      seen[map[2*p +: 2]] = 1'b1;
    return seen == 4'hF;
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strb);
    logic [31:0] result = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8*b +: 8] = new_value[8*b +: 8];
    return result;
  endfunction

  // ==========================================================================
  // CRC-32, bit 0 first, no reflection, no final inversion
  // ==========================================================================
  function automatic logic [31:0] crc32(logic [479:0] bits, int count);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      feedback = crc[31] ^ bits[i];
      crc      = crc << 1;
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // ==========================================================================
  // Flits
  // ==========================================================================
  function automatic logic [31:0] header_word(int dom, int cycle, bit credit_valid, int credit_dom, int credit_count);
    return {4'(credit_count), 4'(credit_dom), credit_valid, 16'(cycle), 4'(dom), 3'd1};
  endfunction

  function automatic packet_t build_packet(logic [31:0] header, signals_t sig);
    packet_t packet;
    packet[31:0]    = header;
    packet[127:32]  = sig[95:0];
    packet[255:128] = sig[223:96];
    packet[383:256] = sig[351:224];
    packet[479:384] = sig[447:352];
    packet[511:480] = crc32(packet[479:0], 480);
    return packet;
  endfunction

  function automatic signals_t packet_signals(packet_t packet);
    return {packet[479:384], packet[383:256], packet[255:128], packet[127:32]};
  endfunction

  function automatic bit packet_crc_ok(packet_t packet);
    return crc32(packet[479:0], 480) == packet[511:480];
  endfunction

  // Returns as {count[3:0], dom[3:0], valid}, return K at bits 9K+8:9K
  function automatic flit_t build_credit_flit(logic [35:0] returns);
    flit_t flit = '0;
    flit[2:0]    = 3'd2;
    flit[38:3]   = returns;
    flit[127:96] = crc32({384'b0, flit[95:0]}, 96);
    return flit;
  endfunction

  function automatic bit credit_flit_crc_ok(flit_t flit);
    return crc32({384'b0, flit[95:0]}, 96) == flit[127:96];
  endfunction

  function automatic logic [31:0] training_word(bit ack, int seq);
    return {16'h7E5A, 7'b0, ack, 5'b0, 3'(seq)};
  endfunction

  function automatic flit_t training_flit(bit ack, int seq);
    return {4{training_word(ack, seq)}};
  endfunction

  function automatic bit training_of(flit_t flit, output bit ack, output int seq);
    logic [31:0] word;
    word = flit[31:0];
    ack  = word[8];
    seq  = int'(word[2:0]);
    if (word[31:16] != 16'h7E5A || word[15:9] != 7'b0 || word[7:3] != 5'b0)
      return 0;
    return flit == {4{word}};
  endfunction

  // ==========================================================================
  // Fabric beats
  // ==========================================================================
  function automatic beat_t fabric_beat(signals_t sig, int dom, int port, int index, int cycle, bit uncorrected);
    beat_t beat = '0;
    beat[111:0]   = sig[112*index +: 112];
    beat[115:112] = 4'(dom);
    beat[117:116] = 2'(port);
    beat[119:118] = 2'(index);
    beat[125:120] = 6'(cycle);
    beat[126]     = uncorrected;
    return beat;
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("dom %0d port %0d index %0d cycle %0d uncorr %0b signals %h",
                     beat[115:112], beat[117:116], beat[119:118], beat[125:120], beat[126], beat[111:0]);
  endfunction

  // ==========================================================================
  // Stored queue entries: signals 111:0, tag 119:112, check bits 127:120
  // ==========================================================================
  // Hamming position of entry bit b. Data bits take the positions from 3 up
  // that are not powers of two, check bit j (j < 7) takes 2^j, and check bit
  // 7, the parity of the word, stands outside the syndrome at 0.
  function automatic int hamming_position(int b);
    int data_bit = 0;
    if (b == 127)
      return 0;
    if (b >= 120)
      return 1 << (b - 120);
    for (int position = 3; position < 128; position++)
      if ((position & (position - 1)) != 0) begin
        if (data_bit == b)
          return position;
        data_bit++;
      end
    return -1;
  endfunction

  function automatic int entry_bit_at(int position);
    for (int b = 0; b < 128; b++)
      if (hamming_position(b) == position)
        return b;
    return -1;
  endfunction

  function automatic int entry_syndrome(logic [127:0] flips);
    int syndrome = 0;
    for (int b = 0; b < 128; b++)
      if (flips[b])
        syndrome = syndrome ^ hamming_position(b);
    return syndrome;
  endfunction

  // Coded upsets of the macro model (+sram_flip_code): a macro word whose
  // bits 31:8 hold the code is stored with as many bits inverted as its
  // bits 7:6 give, at the places in bits 5:0, 37:32 and 45:40.
  function automatic logic [63:0] coded_flips(logic [47:0] word, logic [23:0] code);
    logic [63:0] flips = '0;
    if (word[31:8] != code)
      return flips;
    if (word[7:6] > 0)
      flips[word[5:0]] = !flips[word[5:0]];
    if (word[7:6] > 1)
      flips[word[37:32]] = !flips[word[37:32]];
    if (word[7:6] > 2)
      flips[word[45:40]] = !flips[word[45:40]];
    return flips;
  endfunction

  // The fields of a macro word that inverts the given places, at most three
  function automatic logic [47:0] coded_word(logic [23:0] code, int places [$], logic [47:0] filler);
    logic [47:0] word = filler;
    word[31:8] = code;
    word[7:6]  = 2'(places.size());
    word[5:0]  = places.size() > 0 ? 6'(places[0]) : 6'd0;
    word[37:32] = places.size() > 1 ? 6'(places[1]) : 6'd0;
    word[45:40] = places.size() > 2 ? 6'(places[2]) : 6'd0;
    return word;
  endfunction

  // ==========================================================================
  // Random numbers (xorshift64*), the same in every simulator
  // ==========================================================================
  class ctu_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function signals_t signals();
      signals_t sig;
      for (int k = 0; k < 7; k++)
        sig[64*k +: 64] = next();
      return sig;
    endfunction
  endclass

  // ==========================================================================
  // Expected behaviour of the CTU
  // ==========================================================================
  class ctu_model;

    // Reporting
    longint now;
    int     errors;
    int     max_errors;

    // Configuration as software wrote it
    bit [ND-1:0] active;
    bit [ND-1:0] active_allow;
    bit [3:0]    expect_mask [ND];
    int          lane_of_port [PORTS];

    // Release side
    int          cycle_next [ND];
    int          rx_expect [PORTS][ND];
    bit          seq_stop [PORTS][ND];
    bit [ND-1:0] seq_err;
    bit          port_error [PORTS];
    rx_packet_t  held [PORTS][ND][$];
    beat_t       out_beats [PORTS][$];
    bit          out_open [PORTS][$];
    logic [1:0]  out_counted [PORTS][$];
    int          emptied_left [PORTS];
    int          emptied_pops;
    longint      beats_owed [PORTS];
    longint      beats_moved [PORTS];
    longint      owed_from [PORTS][$];
    longint      owed_until [PORTS][$];
    int          undelivered [ND];
    int          releases;
    int          release_log [$];

    // Credits owed to the partners
    int          slots_freed [PORTS][ND];
    longint      pop_time [PORTS][ND][$];
    int          credits_seen [PORTS][ND];
    int          partner_occupied [PORTS][ND];
    int          leaked [PORTS][ND];

    // Transmit side
    int          tx_stamp [PORTS][ND];
    tx_packet_t  tx_expect [PORTS][ND][$];
    tx_packet_t  lane_packet [LANES];
    bit          lane_busy [LANES];
    int          tx_lane_log [PORTS][$];
    int          tx_stall_limit;
    int          fab_error_count [PORTS];
    bit          lane_bad [LANES];
    int          lane_beats [LANES];
    tx_packet_t  tx_wrong [PORTS][ND][$];
    int          wrong_orders [PORTS];
    longint      wrong_seen [PORTS];

    // Flushes of a port's queue: pops are taken until flush_due, then the
    // slots left are discarded
    longint      flush_due [PORTS];
    bit          flush_open [PORTS];
    bit          flush_counted [PORTS];

    // Lone fab_in packets and what the pins prove about their ports
    longint       training_seen [PORTS];
    longint       header_seen [PORTS];
    int           taken_since_training [PORTS][ND];
    lone_packet_t lone_watch [$];
    int           lone_judged;

    // Event counts since reset
    int          rx_count [PORTS];
    int          tx_count [PORTS];
    int          seq_error_count [PORTS];
    int          corrected_count [PORTS];
    int          uncorrectable_count [PORTS];

    // Upsets placed by the queue macros, as +sram_flip_key and +sram_flip_bits set them
    bit          flip_enabled;
    logic [31:0] flip_key;
    logic [63:0] flip_bits;
    bit          flip_spent [PORTS][2][2];
    logic [63:0] upset_all;
    bit          code_enabled;
    logic [23:0] flip_code;

    // Figures
    bit          measure_latency;
    int          enable_latency_max;
    int          credit_latency_max;
    int          credit_latency_limit;
    longint      window_start;
    longint      window_end;
    longint      out_first [PORTS];
    longint      out_last [PORTS];
    int          out_in_window [PORTS];

    function new();
      max_errors  = 12;
      errors      = 0;
      now         = 0;
      lone_judged = 0;
      flip_enabled = $value$plusargs("sram_flip_key=%h", flip_key) && $value$plusargs("sram_flip_bits=%h", flip_bits);
      if (!$value$plusargs("sram_upset_all=%h", upset_all))
        upset_all = '0;
      code_enabled = $value$plusargs("sram_flip_code=%h", flip_code);
      for (int p = 0; p < PORTS; p++)
        for (int b = 0; b < 2; b++)
          flip_spent[p][b] = '{0, 0};
      reset_state();
    endfunction

    function void fail(string text);
      errors++;
      $display("MISMATCH at cycle %0d: %s", now, text);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void reset_state();
      active       = '0;
      active_allow = '0;
      seq_err      = '0;
      releases     = 0;
      emptied_pops = 0;
      release_log.delete();
      for (int d = 0; d < ND; d++) begin
        expect_mask[d] = 4'hF;
        cycle_next[d]  = 0;
        undelivered[d] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        lane_of_port[p]    = p;
        port_error[p]      = 0;
        rx_count[p]        = 0;
        tx_count[p]        = 0;
        seq_error_count[p] = 0;
        corrected_count[p]     = 0;
        uncorrectable_count[p] = 0;
        fab_error_count[p]     = 0;
        out_beats[p].delete();
        out_open[p].delete();
        out_counted[p].delete();
        emptied_left[p] = 0;
        beats_owed[p]  = 0;
        beats_moved[p] = 0;
        owed_from[p].delete();
        owed_until[p].delete();
        tx_lane_log[p].delete();
        for (int d = 0; d < ND; d++) begin
          rx_expect[p][d]   = 0;
          seq_stop[p][d]    = 0;
          tx_stamp[p][d]    = 0;
          held[p][d].delete();
          tx_expect[p][d].delete();
        end
        clear_credits(p);
      end
      for (int l = 0; l < LANES; l++) begin
        lane_busy[l]  = 0;
        lane_bad[l]   = 0;
        lane_beats[l] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        training_seen[p] = -1;
        header_seen[p]   = -1;
        wrong_orders[p]  = 0;
        wrong_seen[p]    = -100;
        flush_due[p]     = -1;
        flush_open[p]    = 0;
        flush_counted[p] = 0;
        for (int d = 0; d < ND; d++) begin
          taken_since_training[p][d] = 0;
          tx_wrong[p][d].delete();
        end
      end
      lone_watch.delete();
      measure_latency      = 0;
      enable_latency_max   = 0;
      credit_latency_max   = 0;
      credit_latency_limit = 10;
      tx_stall_limit       = 5;
      window_start         = -1;
      window_end           = -1;
    endfunction

    function void clear_credits(int p);
      for (int d = 0; d < ND; d++) begin
        slots_freed[p][d]      = 0;
        credits_seen[p][d]     = 0;
        partner_occupied[p][d] = 0;
        leaked[p][d]           = 0;
        pop_time[p][d].delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Software actions
    // ------------------------------------------------------------------------
    function void active_write_started(bit [ND-1:0] value);
      active_allow = active_allow | value;
    endfunction

    function void active_write_done(bit [ND-1:0] value);
      active       = value;
      active_allow = value;
    endfunction

    function void preset(int d, int c);
      cycle_next[d] = c & 16'hFFFF;
      seq_err[d]    = 0;
      for (int p = 0; p < PORTS; p++) begin
        tx_stamp[p][d]  = c & 16'hFFFF;
        rx_expect[p][d] = c & 16'hFFFF;
        seq_stop[p][d]  = 0;
        tx_wrong[p][d].delete();
        while (held[p][d].size() > 0) begin
          void'(held[p][d].pop_front());
          slots_freed[p][d]++;
          pop_time[p][d].push_back(-1);
        end
      end
    endfunction

    // Event counts after software has cleared every COUNT register
    function void reset_counts();
      for (int p = 0; p < PORTS; p++) begin
        rx_count[p]            = 0;
        tx_count[p]            = 0;
        seq_error_count[p]     = 0;
        corrected_count[p]     = 0;
        uncorrectable_count[p] = 0;
        fab_error_count[p]     = 0;
      end
    endfunction

    // A flush (RETRAIN, training in Up after data, training accepted in
    // Error after data) discards the port's queued slots and stops every
    // domain that loses one. The port sends training from the flush on, so
    // pops are taken from the start of the RETRAIN write or of the partner's
    // training until the cycle after the port's first training flit.
    function void retrain(int p);
      flush_open[p]    = 1;
      flush_due[p]     = -1;
      flush_counted[p] = 0;
    endfunction

    function void partner_link_down(int p);
      flush_open[p]    = 1;
      flush_due[p]     = -1;
      flush_counted[p] = 0;
    endfunction

    function void flush_tick();
      for (int p = 0; p < PORTS; p++)
        if (!flush_open[p] && flush_due[p] >= 0 && flush_due[p] <= now)
          flush(p);
    endfunction

    function void flush(int p);
      bit [ND-1:0] stopped = '0;
      for (int d = 0; d < ND; d++)
        if (held[p][d].size() > 0) begin
          held[p][d].delete();
          seq_stop[p][d] = 1;
          seq_err[d]     = 1;
          stopped[d]     = 1;
        end
      if (stopped != '0 && !flush_counted[p]) begin
        seq_error_count[p]++;
        flush_counted[p] = 1;
      end
      flush_due[p]  = -1;
      port_error[p] = 0;
    endfunction

    function bit flush_pending(int p);
      return flush_open[p] || flush_due[p] >= 0;
    endfunction

    function void link_up(int p);
      clear_credits(p);
    endfunction

    function void mark_port_error(int p);
      port_error[p] = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Receive direction
    // ------------------------------------------------------------------------
    // A packet dropped by the sequence check gives its credit back at once;
    // one dropped in Error waits for the reload at link up.
    function void packet_arrived(int p, rx_packet_t packet);
      int d = packet.dom;
      if (port_error[p]) begin
        leaked[p][d]++;
        return;
      end
      if (seq_stop[p][d]) begin
        slots_freed[p][d]++;
        pop_time[p][d].push_back(-1);
        return;
      end
      if (packet.cycle == rx_expect[p][d]) begin
        packet.flips = queue_upsets(p, packet.sig);
        held[p][d].push_back(packet);
        rx_expect[p][d] = (rx_expect[p][d] + 1) & 16'hFFFF;
        rx_count[p]++;
      end else begin
        seq_stop[p][d] = 1;
        seq_err[d]     = 1;
        seq_error_count[p]++;
        slots_freed[p][d]++;
        pop_time[p][d].push_back(-1);
      end
    endfunction

    // Entry k of a packet goes to bank k[0], bits 63:0 in one macro and
    // 127:64 in the other. Each macro flips its first write whose bits 31:0
    // hold the key.
    function packet_t queue_upsets(int p, signals_t sig);
      packet_t flips = '0;
      if (upset_all != '0)
        for (int k = 0; k < 8; k++)
          flips[64 * k +: 64] = upset_all;
      if (code_enabled)
        for (int k = 0; k < 4; k++)
          for (int half = 0; half < 2; half++)
            flips[128 * k + 64 * half +: 64] ^= coded_flips(sig[112 * k + 64 * half +: 48], flip_code);
      if (!flip_enabled)
        return flips;
      for (int k = 0; k < 4; k++)
        for (int half = 0; half < 2; half++)
          if (!flip_spent[p][k % 2][half] && sig[112 * k + 64 * half +: 32] == flip_key) begin
            flip_spent[p][k % 2][half] = 1;
            flips[128 * k + 64 * half +: 64] = flips[128 * k + 64 * half +: 64] ^ flip_bits;
          end
      return flips;
    endfunction

    // The decoder's outcome for the flipped bits of an entry. An odd count
    // is taken for one error at the place that the syndrome names, an even
    // count with a syndrome is flagged, and an even count without one
    // passes. The tag is then checked against the cycle and index read, and
    // a corrected entry with a wrong tag counts in both counters.
    function beat_t stored_beat(rx_packet_t packet, int p, int k);
      logic [127:0] flips    = packet.flips[128 * k +: 128];
      beat_t        beat     = fabric_beat(packet.sig, packet.dom, p, k, packet.cycle, 1'b0);
      logic [7:0]   tag      = {6'(packet.cycle), 2'(k)};
      logic [119:0] data     = {tag, beat[111:0]} ^ flips[119:0];
      int           syndrome = entry_syndrome(flips);
      int           named;
      bit           flagged  = 0;
      if ($countones(flips) % 2 == 1) begin
        named = entry_bit_at(syndrome);
        if (syndrome != 0 && named < 120)
          data[named] = !data[named];
      end else if (syndrome != 0) begin
        flagged = 1;
      end
      if (data[119:112] != tag)
        flagged = 1;
      beat[111:0] = data[111:0];
      beat[126]   = flagged;
      if (flagged)
        uncorrectable_count[p]++;
      if ($countones(flips) % 2 == 1)
        corrected_count[p]++;
      return beat;
    endfunction

    function int held_total();
      int total = 0;
      for (int p = 0; p < PORTS; p++)
        for (int d = 0; d < ND; d++)
          total += held[p][d].size();
      return total;
    endfunction

    function bit ready(int d);
      if (!active[d] || expect_mask[d] == 0 || undelivered[d] != 0)
        return 0;
      for (int p = 0; p < PORTS; p++)
        if (expect_mask[d][p] && (held[p][d].size() == 0 || held[p][d][0].arrival >= now))
          return 0;
      return 1;
    endfunction

    function void dom_en_sample(logic [ND-1:0] enable);
      if ($isunknown(enable)) begin
        fail($sformatf("dom_en is unknown (%b)", enable));
        return;
      end
      if ($countones(enable) > 1)
        fail($sformatf("dom_en pulses %0d domains in one cycle (%b)", $countones(enable), enable));
      for (int d = 0; d < ND; d++)
        if (enable[d])
          release_domain(d);
    endfunction

    function void release_domain(int d);
      longint latest = -1;
      int     ports  = 0;
      if (!active_allow[d])
        fail($sformatf("dom_en[%0d] pulses while DOM_ACTIVE[%0d] is clear", d, d));
      if (expect_mask[d] == 0)
        fail($sformatf("dom_en[%0d] pulses with no expected port", d));
      if (undelivered[d] != 0)
        fail($sformatf("dom_en[%0d] for cycle %0d pulses while %0d ports still owe the last beat of the previous cycle",
                       d, cycle_next[d], undelivered[d]));
      for (int p = 0; p < PORTS; p++) begin
        rx_packet_t packet;
        if (!expect_mask[d][p])
          continue;
        if (held[p][d].size() == 0) begin
          fail($sformatf("dom_en[%0d] for cycle %0d pulses but port %0d holds no cycle of the domain", d, cycle_next[d], p));
          continue;
        end
        packet = held[p][d].pop_front();
        if (packet.cycle != cycle_next[d])
          fail($sformatf("dom_en[%0d] releases cycle %0d while port %0d holds cycle %0d first",
                         d, cycle_next[d], p, packet.cycle));
        if (packet.arrival >= now)
          fail($sformatf("dom_en[%0d] pulses in cycle %0d before port %0d received cycle %0d (last flit in cycle %0d)",
                         d, now, p, packet.cycle, packet.arrival));
        if (packet.arrival > latest)
          latest = packet.arrival;
        for (int k = 0; k < 4; k++) begin
          int corrected     = corrected_count[p];
          int uncorrectable = uncorrectable_count[p];
          out_beats[p].push_back(stored_beat(packet, p, k));
          out_open[p].push_back(flush_pending(p));
          out_counted[p].push_back({corrected_count[p] != corrected, uncorrectable_count[p] != uncorrectable});
        end
        beats_owed[p] += 4;
        owed_from[p].push_back(now + 3);
        owed_until[p].push_back(beats_owed[p]);
        slots_freed[p][d]++;
        pop_time[p][d].push_back(now);
        ports++;
      end
      undelivered[d] = ports;
      cycle_next[d]  = (cycle_next[d] + 1) & 16'hFFFF;
      releases++;
      release_log.push_back(d);
      if (measure_latency && latest >= 0 && now - latest > enable_latency_max)
        enable_latency_max = int'(now - latest);
    endfunction

    // The beats of a pop emptied by a flush: uncorrected, the signals of
    // the list's head position, the read counter after the flush as cycle
    function beat_t emptied_beat(int p, beat_t expected, beat_t seen);
      beat_t beat = expected;
      beat[111:0]   = seen[111:0];
      beat[125:120] = 6'(rx_expect[p][int'(expected[115:112])]);
      beat[126]     = 1'b1;
      return beat;
    endfunction

    // A release decided while a flush of port p is under way is delivered
    // as read or, where the flush came before the pop, as an emptied pop,
    // which the first beat tells apart. The emptied pop stops the domain.
    function void empty_pop(int p, int d);
      emptied_left[p] = 4;
      emptied_pops++;
      seq_stop[p][d] = 1;
      seq_err[d]     = 1;
      if (!flush_counted[p]) begin
        seq_error_count[p]++;
        flush_counted[p] = 1;
      end
    endfunction

    function void fab_out_beat(int lane, beat_t beat);
      int         p = -1;
      beat_t      expected;
      bit         open;
      logic [1:0] counted;
      for (int q = 0; q < PORTS; q++)
        if (lane_of_port[q] == lane)
          p = q;
      if (p < 0 || out_beats[p].size() == 0) begin
        fail($sformatf("fab_out lane %0d delivers a beat that no release explains: %s", lane, beat_text(beat)));
        return;
      end
      expected = out_beats[p].pop_front();
      open     = out_open[p].pop_front();
      counted  = out_counted[p].pop_front();
      beats_moved[p]++;
      if (open && expected[119:118] == 2'd0 && beat !== expected && beat === emptied_beat(p, expected, beat))
        empty_pop(p, int'(expected[115:112]));
      if (emptied_left[p] > 0) begin
        expected = emptied_beat(p, expected, beat);
        corrected_count[p]     -= int'(counted[1]);
        uncorrectable_count[p] += 1 - int'(counted[0]);
        emptied_left[p]--;
      end
      if (beat !== expected)
        fail($sformatf("fab_out lane %0d (port %0d) beat differs\n    seen     %s\n    expected %s",
                       lane, p, beat_text(beat), beat_text(expected)));
      if (expected[119:118] == 2'd3) begin
        int d = int'(expected[115:112]);
        if (undelivered[d] > 0)
          undelivered[d]--;
        if (now >= window_start && now <= window_end) begin
          if (out_in_window[p] == 0)
            out_first[p] = now;
          out_last[p] = now;
          out_in_window[p]++;
        end
      end
    endfunction

    // From 3 edges after a release's dom_en, the lane of each expected port
    // stays valid until the release's last beat has moved
    function void fab_out_valid_check(int lane, logic valid);
      int p = -1;
      for (int q = 0; q < PORTS; q++)
        if (lane_of_port[q] == lane)
          p = q;
      if (p < 0)
        return;
      while (owed_until[p].size() > 0 && owed_until[p][0] <= beats_moved[p]) begin
        void'(owed_from[p].pop_front());
        void'(owed_until[p].pop_front());
      end
      if (owed_from[p].size() > 0 && owed_from[p][0] <= now && valid !== 1'b1)
        fail($sformatf("fab_out_valid[%0d] is low with %0d beats of port %0d owed, the oldest of a release whose dom_en came in cycle %0d (valid from 3 edges after it, section 5.3)",
                       lane, out_beats[p].size(), p, owed_from[p][0] - 3));
    endfunction

    function void credit_returned(int p, int d, int delta, longint t);
      for (int k = 0; k < delta; k++) begin
        credits_seen[p][d]++;
        if (credits_seen[p][d] > slots_freed[p][d]) begin
          fail($sformatf("port %0d returns a credit of domain %0d for a slot that was never popped (%0d returned, %0d popped)",
                         p, d, credits_seen[p][d], slots_freed[p][d]));
          continue;
        end
        if (pop_time[p][d].size() > 0) begin
          longint popped = pop_time[p][d].pop_front();
          if (popped >= 0 && measure_latency) begin
            if (t - popped > credit_latency_max)
              credit_latency_max = int'(t - popped);
            if (t - popped > credit_latency_limit)
              fail($sformatf("credit of domain %0d reaches phy%0d_tx_data %0d cycles after dom_en, at most %0d expected (section 5.4)",
                             d, p, t - popped, credit_latency_limit));
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transmit direction
    // ------------------------------------------------------------------------
    // A lane may take beats before its packet is granted, so the grant order
    // is seen only at the PHY: stamps follow the order of transmission, and
    // each lane's packets leave in their own order.
    // A packet for a domain at or above ND is taken whole and dropped, and
    // counts as a fabric error of the port in its beat 0. The beats of a
    // packet are counted as they move, and beat k of that order must carry
    // index k. A packet that breaks the order is dropped after its fourth
    // beat with its stamp used up and counts as a fabric error.
    function void fab_in_beat(int lane, beat_t beat);
      int place = lane_beats[lane];
      if (place == 0) begin
        lane_packet[lane].port        = int'(beat[117:116]);
        lane_packet[lane].dom         = int'(beat[115:112]);
        lane_packet[lane].lane        = lane;
        lane_packet[lane].accepted    = now;
        lane_packet[lane].sig         = '0;
        lane_packet[lane].wrong_order = 0;
        lane_bad[lane]  = int'(beat[115:112]) >= ND;
        lane_busy[lane] = !lane_bad[lane];
        if (lane_bad[lane])
          fab_error_count[lane_packet[lane].port]++;
      end
      lane_packet[lane].sig[112*place +: 112] = beat[111:0];
      if (int'(beat[119:118]) != place)
        lane_packet[lane].wrong_order = 1;
      lane_beats[lane] = place + 1;
      if (place == 3) begin
        tx_packet_t packet = lane_packet[lane];
        packet.complete  = now;
        lane_beats[lane] = 0;
        if (!lane_bad[lane] && packet.wrong_order) begin
          tx_wrong[packet.port][packet.dom].push_back(packet);
          fab_error_count[packet.port]++;
          wrong_orders[packet.port]++;
          wrong_seen[packet.port] = now;
        end else if (!lane_bad[lane]) begin
          tx_expect[packet.port][packet.dom].push_back(packet);
          taken_since_training[packet.port][packet.dom]++;
        end
        lane_busy[lane] = 0;
        lane_bad[lane]  = 0;
      end
    endfunction

    // Packets dropped for their beat indices took a stamp at their grant,
    // which comes before that of every later packet of the port and domain
    function void stamps_used_up(int p, int d, tx_packet_t packet);
      tx_packet_t kept [$];
      foreach (tx_wrong[p][d][i])
        if (arrived_before(tx_wrong[p][d][i], packet))
          tx_stamp[p][d] = (tx_stamp[p][d] + 1) & 16'hFFFF;
        else
          kept.push_back(tx_wrong[p][d][i]);
      tx_wrong[p][d] = kept;
    endfunction

    // Arrival order: a packet of one port and domain leaves only after every
    // packet of the same pair whose beat 0 moved earlier, or in the same
    // cycle on a lower lane.
    function bit arrived_before(tx_packet_t first, tx_packet_t second);
      return first.accepted < second.accepted || (first.accepted == second.accepted && first.lane < second.lane);
    endfunction

    // A header must follow the acceptance of its last beat within 5 cycles, or
    // the previous packet once that has left.
    function void tx_received(int p, int d, int cycle, signals_t sig, longint header_time, longint previous_end);
      tx_packet_t packet;
      int         found = -1;
      longint     allowed;
      header_seen[p] = header_time;
      if (d >= ND || tx_expect[p][d].size() == 0) begin
        fail($sformatf("phy%0d_tx_data sends a packet of domain %0d cycle %0d that the fabric never gave", p, d, cycle));
        return;
      end
      for (int i = 0; i < tx_expect[p][d].size() && found < 0; i++)
        if (tx_expect[p][d][i].sig === sig)
          found = i;
      if (found < 0) begin
        fail($sformatf("phy%0d_tx_data packet of domain %0d cycle %0d carries signals that no fab_in packet for the port had",
                       p, d, cycle));
        found = 0;
      end
      packet = tx_expect[p][d][found];
      for (int i = 0; i < found; i++)
        if (tx_expect[p][d][i].lane == packet.lane)
          fail($sformatf("phy%0d_tx_data sends a packet of lane %0d ahead of an older packet of the same lane", p, packet.lane));
      for (int i = 0; i < tx_expect[p][d].size(); i++)
        if (i != found && arrived_before(tx_expect[p][d][i], packet))
          fail($sformatf("phy%0d_tx_data sends domain %0d from lane %0d (beat 0 in cycle %0d) ahead of lane %0d (beat 0 in cycle %0d)",
                         p, d, packet.lane, packet.accepted, tx_expect[p][d][i].lane, tx_expect[p][d][i].accepted));
      for (int l = 0; l < LANES; l++)
        if (lane_busy[l] && lane_packet[l].port == p && lane_packet[l].dom == d && arrived_before(lane_packet[l], packet))
          fail($sformatf("phy%0d_tx_data sends domain %0d from lane %0d (beat 0 in cycle %0d) ahead of lane %0d (beat 0 in cycle %0d)",
                         p, d, packet.lane, packet.accepted, l, lane_packet[l].accepted));
      tx_expect[p][d].delete(found);
      tx_lane_log[p].push_back(packet.lane);
      tx_count[p]++;
      stamps_used_up(p, d, packet);
      if (cycle != tx_stamp[p][d])
        fail($sformatf("phy%0d_tx_data stamps domain %0d with cycle %0d, expected %0d (the packet's place in fab_in order)",
                       p, d, cycle, tx_stamp[p][d]));
      tx_stamp[p][d] = (tx_stamp[p][d] + 1) & 16'hFFFF;
      allowed = packet.complete + tx_stall_limit;
      if (previous_end + 2 > allowed)
        allowed = previous_end + 2;
      if (header_time > allowed)
        fail($sformatf("phy%0d_tx_data header of domain %0d cycle %0d in cycle %0d, last beat taken in cycle %0d (limit cycle %0d)",
                       p, d, cycle, header_time, packet.complete, allowed));
    endfunction

    // A lone packet must be granted in the cycle after its beat 0 and take
    // its beats with fab_in_ready high. Only packets whose conditions the
    // pins prove are watched: a header of the port since its last training
    // (Up with data), fewer than SPD packets of the port and domain since
    // that training (a credit held), every earlier packet for the port sent
    // on the PHY (port and staging free), no other lane on its way to the
    // port and no beat 0 of a domain below ND on a lower lane in the same
    // cycle. A watch is judged 16 cycles after beat 0 and dropped if the
    // port has trained since, as a port that left Up in the grant cycle does
    // well within that time.
    function void lone_packets_start();
      for (int l = 0; l < LANES; l++) begin
        lone_packet_t watch;
        bit           lone;
        int           p;
        int           d;
        if (!lane_busy[l] || lane_packet[l].accepted != now)
          continue;
        p    = lane_packet[l].port;
        d    = lane_packet[l].dom;
        lone = header_seen[p] > training_seen[p] && header_seen[p] < now && taken_since_training[p][d] < SPD
               && wrong_seen[p] + 8 < now;
        for (int m = 0; m < LANES; m++) begin
          if (m != l && lane_busy[m] && lane_packet[m].port == p)
            lone = 0;
          if (m < l && lane_packet[m].accepted == now && lane_packet[m].dom < ND)
            lone = 0;
        end
        for (int e = 0; e < ND; e++)
          if (tx_expect[p][e].size() != 0)
            lone = 0;
        if (!lone)
          continue;
        watch.lane        = l;
        watch.port        = p;
        watch.dom         = d;
        watch.accepted    = now;
        watch.header_seen = header_seen[p];
        watch.stalled     = 0;
        lone_watch.push_back(watch);
      end
    endfunction

    // A beat after beat 0 waits on a low fab_in_ready
    function void fab_in_waits(int lane);
      foreach (lone_watch[i])
        if (lone_watch[i].lane == lane && lane_busy[lane] && lane_packet[lane].accepted == lone_watch[i].accepted)
          lone_watch[i].stalled = 1;
    endfunction

    function void lone_packets_judge();
      while (lone_watch.size() > 0 && lone_watch[0].accepted + 16 <= now) begin
        lone_packet_t watch = lone_watch.pop_front();
        if (training_seen[watch.port] > watch.header_seen)
          continue;
        lone_judged++;
        if (watch.stalled)
          fail($sformatf("fab_in lane %0d stalled a lone packet for port %0d domain %0d (beat 0 in cycle %0d), which must be granted at once and take its beats with ready high",
                         watch.lane, watch.port, watch.dom, watch.accepted));
      end
    endfunction

    function void tx_pins(int p, flit_t flit);
      bit ack;
      int seq;
      if (!training_of(flit, ack, seq))
        return;
      if (flush_open[p]) begin
        flush_open[p] = 0;
        flush_due[p]  = now + 1;
      end
      training_seen[p] = now;
      for (int d = 0; d < ND; d++)
        taken_since_training[p][d] = 0;
    endfunction

    // Packets of port p and domain d whose beat 0 moved before a cycle and
    // that never arrived, dropped by a link reload or lost on the link
    function int forgive_tx(int p, int d, longint cutoff);
      tx_packet_t kept [$];
      int         count = 0;
      for (int i = 0; i < tx_expect[p][d].size(); i++)
        if (tx_expect[p][d][i].accepted < cutoff)
          count++;
        else
          kept.push_back(tx_expect[p][d][i]);
      tx_expect[p][d] = kept;
      kept.delete();
      foreach (tx_wrong[p][d][i])
        if (tx_wrong[p][d][i].accepted >= cutoff)
          kept.push_back(tx_wrong[p][d][i]);
      tx_wrong[p][d] = kept;
      return count;
    endfunction

    // A packet that the partner dropped in a restart. One sent before the
    // preset carries an old cycle; a later one takes the next stamp.
    function void tx_dropped(int p, int d, int cycle, signals_t sig);
      int found = -1;
      for (int i = 0; i < tx_expect[p][d].size(); i++)
        if (found < 0 && tx_expect[p][d][i].sig === sig)
          found = i;
      if (found < 0) begin
        fail($sformatf("phy%0d_tx_data sends a packet of domain %0d cycle %0d that the fabric never gave", p, d, cycle));
        return;
      end
      stamps_used_up(p, d, tx_expect[p][d][found]);
      tx_expect[p][d].delete(found);
      tx_count[p]++;
      if (cycle == tx_stamp[p][d])
        tx_stamp[p][d] = (tx_stamp[p][d] + 1) & 16'hFFFF;
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    // Packets still on their way into the queue count as traffic
    function bit quiet();
      for (int d = 0; d < ND; d++) begin
        if (undelivered[d] != 0 || ready(d))
          return 0;
        for (int p = 0; p < PORTS; p++) begin
          if (tx_expect[p][d].size() != 0)
            return 0;
          if (held[p][d].size() != 0 && held[p][d][held[p][d].size() - 1].arrival > now - 16)
            return 0;
        end
      end
      for (int p = 0; p < PORTS; p++)
        if (out_beats[p].size() != 0)
          return 0;
      for (int l = 0; l < LANES; l++)
        if (lane_busy[l] || lane_beats[l] != 0)
          return 0;
      for (int p = 0; p < PORTS; p++)
        if (flush_pending(p))
          return 0;
      return 1;
    endfunction

    function string pending_text();
      string text = "";
      for (int d = 0; d < ND; d++) begin
        if (undelivered[d] != 0)
          text = {text, $sformatf(" domain %0d owes %0d deliveries;", d, undelivered[d])};
        if (ready(d))
          text = {text, $sformatf(" domain %0d ready for cycle %0d but not released;", d, cycle_next[d])};
        for (int p = 0; p < PORTS; p++) begin
          if (tx_expect[p][d].size() != 0)
            text = {text, $sformatf(" %0d packets of domain %0d not sent on port %0d;", tx_expect[p][d].size(), d, p)};
          if (held[p][d].size() != 0 && active[d])
            text = {text, $sformatf(" port %0d holds %0d cycles of domain %0d;", p, held[p][d].size(), d)};
        end
      end
      for (int p = 0; p < PORTS; p++)
        if (out_beats[p].size() != 0)
          text = {text, $sformatf(" port %0d owes %0d beats on fab_out;", p, out_beats[p].size())};
      return text;
    endfunction

  endclass

endpackage
