// ============================================================================
// ctu_tb_partner.sv : link partner model for one CTU port
// ============================================================================
package ctu_tb_partner;

  import ctu_ref::*;

  typedef enum int {LINK_DOWN, LINK_ACK, LINK_UP, LINK_ERROR} link_state_t;

  typedef enum int {
    INJECT_NONE,
    INJECT_HEADER_DOMAIN,
    INJECT_CREDIT_CRC,
    INJECT_FLIT_TYPE,
    INJECT_IDLE_BIT,
    INJECT_IDLE_HEADER,
    INJECT_DOMAIN_RANGE,
    INJECT_OVERRUN,
    INJECT_LOCK_DROP,
    INJECT_CREDIT_OVER
  } inject_t;

  typedef enum int {
    TRAIN_GOOD,
    TRAIN_THREE_LANES,
    TRAIN_MIXED_ACK,
    TRAIN_SKIP_SEQ,
    TRAIN_SINGLE
  } train_mode_t;

  typedef struct {
    int       dom;
    int       cycle;
    signals_t sig;
  } queued_t;

  class link_partner;

    int          port;
    ctu_model    model;
    ctu_random   rng;
    string       name;

    // Link
    link_state_t state;
    bit          tolerate;
    int          align_delay;
    int          down_training;
    int          guard;
    int          rx_train_count;
    int          rx_train_seq;
    bit          rx_train_ack;
    bit          rx_seen_data;
    bit          retrain_request;
    int          link_downs_seen;
    int          link_ups;
    int          ack_data_flits;
    bit          last_ctu_ack;
    int          ack_hold;
    int          ack_cycles;
    bit          ack_heard;
    bit          heard_training;
    train_mode_t train_mode;
    int          train_idle_toggle;
    int          train_break_lane;
    int          tx_seq;
    int          ctu_train_starts;
    int          ctu_idle_run;

    // PHY lanes
    int          skew [LANES];
    flit_t       history [8];
    longint      history_cycle;
    bit [3:0]    lock;
    int          lock_delay;
    int          lock_drop_lane;
    int          lock_drop_wait;
    int          lock_drop_left;

    // Transmit toward the CTU
    queued_t     tx_queue [$];
    int          tx_cycle [ND];
    int          credit [ND];
    int          last_count [ND];
    packet_t     tx_packet;
    int          tx_flit;
    rx_packet_t  tx_record;
    bit          tx_record_valid;
    int          tx_sent;
    int          force_idle;
    bit          send_enable;
    bit          stamp_on_queue;
    bit          sequence_drop [ND];
    bit          seq_stop [ND];
    int          seq_drops;
    bit          accept_gaps;
    int          gap_cycles;

    // Receive from the CTU
    flit_t       rx_flits [4];
    int          rx_flit;
    longint      rx_header_time;
    longint      rx_previous_end;
    int          rx_expect [ND];
    longint      slot_time [ND][$];
    bit          hold [ND];
    int          consume_delay;
    int          freed [ND];
    int          unreturned [ND];
    int          discarded [ND];
    bit          return_pending [ND];
    int          return_next;
    int          ctu_credits [ND];
    int          rx_packets;
    int          credit_flits_seen;
    int          credit_flits_sent;

    // Start of data after link up
    longint      first_data_sent;
    longint      first_data_seen;
    longint      first_ctu_traffic;
    longint      first_traffic_sent;
    longint      up_time;
    longint      ctu_up_time;
    int          early_flits;

    // Link-up time at the pins
    longint      ack_train_since;
    longint      lock_since;
    longint      ctu_training_since;
    int          link_up_cycles [$];
    bit          unaligned_start;
    int          link_up_late;
    longint      seq_zero_sent [$];
    longint      credit_log [ND][$];
    longint      credit_time [ND][$];

    // Throughput window
    longint      window_start;
    longint      window_end;
    longint      rx_first;
    longint      rx_last;
    int          rx_in_window;

    // Error injection
    inject_t     inject;
    int          inject_arg;
    logic [3:0]  inject_mask;

    function new(int port_index, ctu_model reference_model, ctu_random random);
      port  = port_index;
      model = reference_model;
      rng   = random;
      name  = $sformatf("partner %0d", port);
      for (int l = 0; l < LANES; l++)
        skew[l] = 0;
      lock_delay    = 4;
      align_delay   = 24;
      consume_delay = 1;
      window_start  = -1;
      window_end    = -1;
      rx_in_window  = 0;
      history_cycle = 0;
      link_downs_seen = 0;
      link_ups      = 0;
      ack_data_flits = 0;
      tolerate      = 0;
      train_mode    = TRAIN_GOOD;
      train_idle_toggle = 0;
      train_break_lane  = -1;
      ctu_train_starts  = 0;
      ctu_idle_run      = 0;
      send_enable   = 1;
      stamp_on_queue = 0;
      seq_drops     = 0;
      accept_gaps   = 0;
      gap_cycles    = 0;
      inject_mask    = 4'b0110;
      lock_drop_lane = 0;
      lock_drop_wait = 0;
      lock_drop_left = 0;
      tx_seq         = 0;
      tx_sent        = 0;
      rx_packets     = 0;
      credit_flits_seen = 0;
      credit_flits_sent = 0;
      lock           = 4'h0;
      ack_hold       = 0;
      early_flits    = 0;
      ack_train_since = -1;
      lock_since     = -1;
      unaligned_start = 0;
      link_up_late   = 0;
      ctu_training_since = -1;
      for (int i = 0; i < 8; i++)
        history[i] = '0;
      for (int d = 0; d < ND; d++) begin
        tx_cycle[d]      = 0;
        rx_expect[d]     = 0;
        hold[d]          = 0;
        sequence_drop[d] = 0;
        seq_stop[d]      = 0;
      end
      restart();
    endfunction

    function void violation(string text);
      if (tolerate) begin
        $display("NOTE: %s, cycle %0d: %s (expected after the CTU's reset; the port goes to Error)", name, model.now, text);
        state   = LINK_ERROR;
        rx_flit = 0;
        return;
      end
      model.fail($sformatf("%s: %s", name, text));
    endfunction

    // Link state after a reset of the partner device or a retrain
    function void restart();
      state           = LINK_DOWN;
      down_training   = 0;
      guard           = 0;
      rx_train_count  = 0;
      rx_train_seq    = 0;
      rx_train_ack    = 0;
      rx_seen_data    = 0;
      retrain_request = 0;
      tx_flit         = 0;
      rx_flit         = 0;
      force_idle      = 0;
      inject          = INJECT_NONE;
      tx_record_valid = 0;
      rx_previous_end = -100;
      last_ctu_ack    = 0;
      ack_cycles      = 0;
      ack_heard       = 0;
      heard_training  = 0;
      first_data_sent = -1;
      first_data_seen = -1;
      first_ctu_traffic = -1;
      first_traffic_sent = -1;
      discard_slots();
      reload_credits();
    endfunction

    function void reload_credits();
      for (int d = 0; d < ND; d++) begin
        credit[d]         = SPD;
        last_count[d]     = 0;
        freed[d]          = 0;
        unreturned[d]     = 0;
        discarded[d]      = 0;
        return_pending[d] = 0;
        ctu_credits[d]    = 0;
      end
      return_next = 0;
    endfunction

    function void discard_slots();
      for (int d = 0; d < ND; d++) begin
        slot_time[d].delete();
        model.partner_occupied[port][d] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Software of the partner device
    // ------------------------------------------------------------------------
    // keep_queue leaves the packets that wait for credits in place, as the
    // staging of a device does, with the stamps that they already carry.
    function void preset(int d, int c, bit keep_queue = 0);
      queued_t kept [$];
      tx_cycle[d]  = c & 16'hFFFF;
      rx_expect[d] = c & 16'hFFFF;
      seq_stop[d]  = 0;
      discarded[d] += slot_time[d].size();
      slot_time[d].delete();
      model.partner_occupied[port][d] = 0;
      foreach (tx_queue[i])
        if (keep_queue || tx_queue[i].dom != d)
          kept.push_back(tx_queue[i]);
      tx_queue = kept;
    endfunction

    function void retrain();
      retrain_request = 1;
    endfunction

    function void queue_packet(int d);
      queue_signals(d, rng.signals());
    endfunction

    function void queue_signals(int d, signals_t sig);
      queued_t item;
      item.dom   = d;
      item.sig   = sig;
      item.cycle = -1;
      if (stamp_on_queue) begin
        item.cycle  = tx_cycle[d];
        tx_cycle[d] = (tx_cycle[d] + 1) & 16'hFFFF;
      end
      tx_queue.push_back(item);
    endfunction

    function bit idle();
      return tx_queue.size() == 0 && tx_flit == 0 && inject == INJECT_NONE;
    endfunction

    function bit up();
      return state == LINK_UP && guard == 0;
    endfunction

    function int occupied(int d);
      return slot_time[d].size();
    endfunction

    // ------------------------------------------------------------------------
    // One cycle: the CTU's flit of cycle t in, the partner's flit of t+1 out
    // ------------------------------------------------------------------------
    function void step(flit_t from_ctu, longint t);
      bit    ack;
      int    seq;
      flit_t flit;
      receive(from_ctu, t);
      consume(t);
      flit = transmit(t + 1);
      history[(t + 1) % 8] = flit;
      history_cycle = t + 1;
      if (training_of(flit, ack, seq) && seq == 0) begin
        seq_zero_sent.push_back(t + 1);
        if (seq_zero_sent.size() > 16)
          void'(seq_zero_sent.pop_front());
      end
      if (!training_of(flit, ack, seq) || !ack)
        ack_train_since = -1;
      else if (ack_train_since < 0)
        ack_train_since = t + 1;
      update_lock();
    endfunction

    function logic [31:0] lane_word(int l);
      longint source = history_cycle - skew[l];
      if (source < 0)
        return '0;
      return history[source % 8][32*l +: 32];
    endfunction

    function int max_skew();
      int result = 0;
      for (int l = 0; l < LANES; l++)
        if (skew[l] > result)
          result = skew[l];
      return result;
    endfunction

    // The lock of cycle history_cycle, which the pins show one cycle later
    function void update_lock();
      if (lock_delay > 0) begin
        lock_delay--;
        lock = 4'h0;
        lock_since = -1;
        return;
      end
      lock = 4'hF;
      if (lock_drop_wait > 0) begin
        lock_drop_wait--;
      end else if (lock_drop_left > 0) begin
        lock[lock_drop_lane] = 1'b0;
        lock_drop_left--;
      end
      if (lock != 4'hF)
        lock_since = -1;
      else if (lock_since < 0)
        lock_since = history_cycle + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------
    function void receive(flit_t flit, longint t);
      bit train;
      bit ack;
      int seq;
      bit accepted;

      if ($isunknown(flit)) begin
        violation($sformatf("phy%0d_tx_data is unknown", port));
        return;
      end

      if (rx_flit > 0) begin
        rx_flits[rx_flit] = flit;
        rx_flit++;
        if (rx_flit == 4) begin
          rx_flit = 0;
          packet_done(t);
          rx_previous_end = t;
        end
        return;
      end

      train = training_of(flit, ack, seq);
      if (!train && (flit[2:0] == 3'd1 || flit[2:0] == 3'd2) && !tolerate)
        check_traffic_allowed(flit, t);
      if (train) begin
        if (rx_train_count > 0 && seq == (rx_train_seq + 1) % 8 && ack == rx_train_ack)
          rx_train_count++;
        else
          rx_train_count = 1;
        rx_train_seq = seq;
        rx_train_ack = ack;
        last_ctu_ack = ack;
      end else begin
        rx_train_count = 0;
      end
      accepted = train && rx_train_count >= 2;
      if (train && rx_train_count == 2)
        ctu_train_starts++;
      ctu_idle_run = (!train && flit == '0) ? ctu_idle_run + 1 : 0;
      if (accepted && state != LINK_UP)
        heard_training = 1;
      if (train && ctu_training_since < 0) begin
        ctu_training_since = t;
      end else if (!train && ctu_training_since >= 0) begin
        link_up_timed(t);
        ctu_training_since = -1;
      end

      case (state)
        LINK_DOWN: begin
          down_training = train ? down_training + 1 : 0;
          if (accepted && down_training >= align_delay) begin
            state      = LINK_ACK;
            ack_cycles = 0;
            ack_heard  = 0;
          end
        end
        LINK_ACK: begin
          ack_cycles++;
          if (accepted && ack)
            ack_heard = 1;
          if (!train)
            ack_data_flits++;
          if (ack_heard && ack_cycles > ack_hold)
            enter_up();
        end
        LINK_UP: begin
          if (train) begin
            if (accepted && (rx_seen_data || !ack)) begin
              link_downs_seen++;
              discard_slots();
              reload_credits();
              tx_flit      = 0;
              rx_seen_data = 0;
              ack_cycles   = 0;
              ack_heard    = 0;
              state        = LINK_ACK;
            end
          end else begin
            if (!rx_seen_data && flit == '0) begin
              first_data_seen = t;
              rx_seen_data    = 1;
            end
            classify(flit, t);
          end
        end
        default: ;
      endcase
    endfunction

    // A packet or credit flit from the CTU is allowed only in Up, and only
    // once the partner's first flit after training can have reached the CTU.
    // Before the partner has accepted the CTU's training, a flit of the old
    // link may still be on its way.
    function void check_traffic_allowed(flit_t flit, longint t);
      string kind = flit[2:0] == 3'd1 ? "packet" : "credit flit";
      if (rx_flit > 0)
        return;
      if (state == LINK_UP && first_data_sent >= 0 && t > first_data_sent + max_skew()) begin
        if (first_ctu_traffic < 0)
          first_ctu_traffic = t;
        return;
      end
      if (state == LINK_DOWN && !heard_training)
        return;
      if (state == LINK_ERROR)
        return;
      early_flits++;
      violation($sformatf("%s from the CTU reaches the partner in %s before the partner's first flit after training could reach the CTU: %h",
                          kind, state.name(), flit));
    endfunction

    // Link-up time from t0, the first edge at which the CTU samples the lock
    // bits high and training with ack = 1 on every lane while it trains, to
    // the edge that launches its first flit after training. Times are the
    // CTU's sampling edges. The CTU's training at the pins bounds its Down
    // from below, and a time is kept only while the partner's training has
    // held until the CTU's first idle flit.
    function void link_up_timed(longint t);
      longint start = ctu_training_since - 1;
      ctu_up_time = t;
      if (lock_since < 0 || ack_train_since < 0)
        return;
      if (lock_since > start)
        start = lock_since;
      if (ack_train_since + max_skew() > start)
        start = ack_train_since + max_skew();
      link_up_cycles.push_back(int'(t - 1 - start));
      if (unaligned_start)
        link_up_formula(t, start);
    endfunction

    // A port in Down with unaligned lanes aligns on the first training flit
    // with seq = 0 whose lane words are all sampled from t0 on, at the edge A
    // of its latest word. It is Up at max(A + 20, K + 3), K being the edge
    // of the latest lane's first word with ack = 1, and launches its first
    // idle flit one edge later.
    function void link_up_formula(longint t, longint start);
      longint aligned_at = -1;
      longint latest;
      int     least = skew[0];
      for (int l = 1; l < LANES; l++)
        if (skew[l] < least)
          least = skew[l];
      foreach (seq_zero_sent[i])
        if (aligned_at < 0 && seq_zero_sent[i] + least >= start)
          aligned_at = seq_zero_sent[i] + max_skew();
      if (aligned_at < 0)
        return;
      latest = aligned_at + 20;
      if (ack_train_since + max_skew() + 3 > latest)
        latest = ack_train_since + max_skew() + 3;
      if (t - 1 > latest + 1) begin
        link_up_late++;
        model.fail($sformatf("%s: port %0d launched its first idle flit at edge %0d, at most %0d from alignment at edge %0d (t0 %0d)",
                             name, port, t - 1, latest + 1, aligned_at, start));
      end
    endfunction

    function void enter_up();
      state    = LINK_UP;
      tolerate = 0;
      guard = 8;
      rx_seen_data = 0;
      first_data_sent   = -1;
      first_data_seen   = -1;
      first_ctu_traffic  = -1;
      first_traffic_sent = -1;
      up_time            = model.now;
      link_ups++;
      discard_slots();
      reload_credits();
      model.link_up(port);
    endfunction

    function void classify(flit_t flit, longint t);
      case (flit[2:0])
        3'd0: begin
          if (flit != '0)
            violation($sformatf("idle flit with bits set: %h", flit));
        end
        3'd1: begin
          rx_flits[0]    = flit;
          rx_flit        = 1;
          rx_header_time = t;
        end
        3'd2: begin
          credit_flits_seen++;
          if (tolerate)
            return;
          if (!credit_flit_crc_ok(flit))
            violation($sformatf("credit flit with a bad CRC: %h", flit));
          else if (flit[95:39] != '0)
            violation($sformatf("credit flit with reserved bits set: %h", flit));
          else
            for (int k = 0; k < 4; k++)
              if (flit[9*k + 3])
                credit_return(int'(flit[9*k + 4 +: 4]), int'(flit[9*k + 8 +: 4]), t);
        end
        default:
          violation($sformatf("flit of type %0d: %h", flit[2:0], flit));
      endcase
    endfunction

    // While the CTU's reset is tolerated its packets are not judged
    function void packet_done(longint t);
      packet_t  packet = {rx_flits[3], rx_flits[2], rx_flits[1], rx_flits[0]};
      int       d      = int'(packet[6:3]);
      int       cycle  = int'(packet[22:7]);
      signals_t sig    = packet_signals(packet);
      if (tolerate && packet_crc_ok(packet))
        return;
      if (!packet_crc_ok(packet)) begin
        violation($sformatf("packet of domain %0d cycle %0d (header in cycle %0d) fails its CRC", d, cycle, rx_header_time));
        return;
      end
      if (d >= ND) begin
        violation($sformatf("packet for domain %0d", d));
        return;
      end
      if (slot_time[d].size() >= SPD) begin
        violation($sformatf("packet of domain %0d cycle %0d overruns the partner's %0d slots", d, cycle, SPD));
        return;
      end
      // During a restart the partner drops a packet with another cycle, as
      // the sequence check of a device does, and frees its slot at once.
      if (sequence_drop[d] && (seq_stop[d] || cycle != rx_expect[d])) begin
        seq_stop[d] = 1;
        seq_drops++;
        discarded[d]++;
        model.tx_dropped(port, d, cycle, sig);
        if (packet[23])
          credit_return(int'(packet[27:24]), int'(packet[31:28]), rx_header_time);
        return;
      end
      // A stamp used up at the CTU shows as a gap, which a run may allow
      if (cycle != rx_expect[d] && accept_gaps)
        gap_cycles += (cycle - rx_expect[d]) & 16'hFFFF;
      else if (cycle != rx_expect[d])
        violation($sformatf("packet of domain %0d carries cycle %0d, the partner expects %0d", d, cycle, rx_expect[d]));
      rx_expect[d] = (cycle + 1) & 16'hFFFF;
      model.tx_received(port, d, cycle, sig, rx_header_time, rx_previous_end);
      slot_time[d].push_back(t);
      model.partner_occupied[port][d] = slot_time[d].size();
      rx_packets++;
      if (rx_header_time >= window_start && rx_header_time <= window_end) begin
        if (rx_in_window == 0)
          rx_first = rx_header_time;
        rx_last = rx_header_time;
        rx_in_window++;
      end
      if (packet[23])
        credit_return(int'(packet[27:24]), int'(packet[31:28]), rx_header_time);
    endfunction

    function void credit_return(int d, int count, longint t);
      int delta;
      if (d >= ND) begin
        violation($sformatf("credit return for domain %0d", d));
        return;
      end
      delta         = (count - last_count[d]) & 15;
      last_count[d] = count;
      credit_log[d].push_back(longint'(count));
      credit_time[d].push_back(t);
      credit[d]    += delta;
      ctu_credits[d] += delta;
      if (credit[d] > SPD)
        violation($sformatf("credit of domain %0d rises to %0d, above the %0d slots", d, credit[d], SPD));
      if (delta > 0)
        model.credit_returned(port, d, delta, t);
    endfunction

    // One slot a cycle, and never 16 frees without a return between them,
    // since a count modulo 16 cannot tell 16 from none.
    function void consume(longint t);
      for (int d = 0; d < ND; d++) begin
        if (unreturned[d] >= 15)
          continue;
        if (discarded[d] > 0) begin
          discarded[d]--;
          freed[d]++;
          unreturned[d]++;
          return_pending[d] = 1;
        end else if (!hold[d] && slot_time[d].size() > 0 && slot_time[d][0] + consume_delay <= t) begin
          void'(slot_time[d].pop_front());
          freed[d]++;
          unreturned[d]++;
          return_pending[d] = 1;
        end
        model.partner_occupied[port][d] = slot_time[d].size();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------
    function flit_t training_out(bit ack);
      flit_t flit;
      if (train_mode == TRAIN_SINGLE) begin
        train_idle_toggle = !train_idle_toggle;
        if (train_idle_toggle)
          return '0;
      end
      flit = training_flit(ack, tx_seq);
      case (train_mode)
        TRAIN_THREE_LANES: flit[127:96] = training_word(ack, tx_seq) | 32'h0000_1000;
        TRAIN_MIXED_ACK:   flit[95:64]  = training_word(!ack, tx_seq);
        default: ;
      endcase

      // One lane of one flit broken, the others intact
      if (train_break_lane >= 0) begin
        flit[32*train_break_lane + 16] = !flit[32*train_break_lane + 16];
        train_break_lane = -1;
      end
      tx_seq = (train_mode == TRAIN_SKIP_SEQ) ? (tx_seq + 2) % 8 : (tx_seq + 1) % 8;
      return flit;
    endfunction

    function flit_t transmit(longint t);
      flit_t flit;

      if (tx_flit > 0) begin
        flit = tx_packet[128*tx_flit +: 128];
        tx_flit++;
        if (tx_flit == 4) begin
          tx_flit = 0;
          if (tx_record_valid && !tolerate) begin
            tx_record.arrival = t + max_skew();
            model.packet_arrived(port, tx_record);
          end
        end
        return flit;
      end

      if (retrain_request) begin
        if (state == LINK_UP || state == LINK_ERROR)
          model.partner_link_down(port);
        restart();
      end

      case (state)
        LINK_DOWN:  return training_out(1'b0);
        LINK_ACK:   return training_out(1'b1);
        LINK_ERROR: return '0;
        default: ;
      endcase

      if (guard > 0) begin
        guard--;
        return training_out(1'b1);
      end

      // Idle until the CTU's first flit after training has arrived
      if (first_data_sent < 0)
        first_data_sent = t;
      if (!rx_seen_data)
        return '0;

      if (force_idle > 0) begin
        force_idle--;
        return '0;
      end

      if (inject != INJECT_NONE && inject != INJECT_CREDIT_CRC)
        return injected(t);

      for (int i = 0; i < tx_queue.size(); i++) begin
        int d = tx_queue[i].dom;
        if (send_enable && credit[d] > 0) begin
          queued_t item = tx_queue[i];
          tx_queue.delete(i);
          return start_packet(item, t, 1'b0);
        end
      end

      if (has_returns())
        return credit_flit_out(t);

      return '0;
    endfunction

    function flit_t start_packet(queued_t item, longint t, bit ignore_credit);
      logic [31:0] header;
      int          cd = -1;
      int          d  = item.dom;
      int          stamp;
      stamp = item.cycle;
      if (stamp < 0) begin
        stamp       = tx_cycle[d];
        tx_cycle[d] = (tx_cycle[d] + 1) & 16'hFFFF;
      end
      for (int k = 0; k < ND && cd < 0; k++) begin
        int e = (return_next + k) % ND;
        if (return_pending[e])
          cd = e;
      end
      if (cd >= 0) begin
        header = header_word(d, stamp, 1'b1, cd, freed[cd] & 15);
        return_pending[cd] = 0;
        unreturned[cd]     = 0;
        return_next = (cd + 1) % ND;
      end else begin
        header = header_word(d, stamp, 1'b0, 0, 0);
      end
      tx_packet = build_packet(header, item.sig);
      tx_record.dom   = d;
      tx_record.cycle = stamp;
      tx_record.sig   = item.sig;
      tx_record_valid = 1;
      if (!ignore_credit)
        credit[d]--;
      tx_sent++;
      tx_flit = 1;
      if (first_traffic_sent < 0)
        first_traffic_sent = t;
      return tx_packet[127:0];
    endfunction

    function bit has_returns();
      for (int d = 0; d < ND; d++)
        if (return_pending[d])
          return 1;
      return 0;
    endfunction

    function flit_t credit_flit_out(longint t);
      logic [35:0] returns = '0;
      int          k = 0;
      flit_t       flit;
      for (int i = 0; i < ND && k < 4; i++) begin
        int d = (return_next + i) % ND;
        if (return_pending[d]) begin
          returns[9*k +: 9] = {4'(freed[d]), 4'(d), 1'b1};
          return_pending[d] = 0;
          unreturned[d]     = 0;
          k++;
        end
      end
      return_next = (return_next + 1) % ND;
      flit = build_credit_flit(returns);
      credit_flits_sent++;
      if (first_traffic_sent < 0)
        first_traffic_sent = t;
      if (inject == INJECT_CREDIT_CRC) begin
        flit[100] = !flit[100];
        inject = INJECT_NONE;
        model.mark_port_error(port);
      end
      return flit;
    endfunction

    // A return of domain inject_arg that claims inject_mask more slots than
    // the partner freed, with a good CRC
    function flit_t credit_over_out();
      int    d = inject_arg;
      flit_t flit;
      flit = build_credit_flit({27'b0, 4'(freed[d] + int'(inject_mask)), 4'(d), 1'b1});
      credit_flits_sent++;
      model.mark_port_error(port);
      return flit;
    endfunction

    function flit_t injected(longint t);
      flit_t   flit;
      queued_t item;
      inject_t kind = inject;
      inject = INJECT_NONE;
      model.mark_port_error(port);
      case (kind)
        INJECT_HEADER_DOMAIN: begin
          item.dom = inject_arg;
          item.sig = rng.signals();
          item.cycle = -1;
          flit = start_packet(item, t, 1'b0);
          tx_record_valid = 0;
          model.leaked[port][item.dom]++;
          tx_packet[6:3] = tx_packet[6:3] ^ inject_mask;
          return tx_packet[127:0];
        end
        INJECT_FLIT_TYPE: begin
          logic [31:0] header = header_word(0, 0, 1'b0, 0, 0);
          header[2:0] = 3'(inject_arg);
          tx_packet = build_packet(header, rng.signals());
          tx_record_valid = 0;
          tx_flit = 1;
          return tx_packet[127:0];
        end
        INJECT_IDLE_BIT: begin
          flit = '0;
          flit[inject_arg] = 1'b1;
          return flit;
        end
        INJECT_IDLE_HEADER: begin
          force_idle = 3;
          flit = '0;
          flit[0] = 1'b1;
          return flit;
        end
        INJECT_DOMAIN_RANGE: begin
          logic [31:0] header = header_word(inject_arg, 0, 1'b0, 0, 0);
          tx_packet = build_packet(header, rng.signals());
          tx_record_valid = 0;
          tx_flit = 1;
          return tx_packet[127:0];
        end
        INJECT_OVERRUN: begin
          item.dom = inject_arg;
          item.sig = rng.signals();
          item.cycle = -1;
          flit = start_packet(item, t, 1'b1);
          tx_record_valid = 0;
          return flit;
        end
        INJECT_CREDIT_OVER:
          return credit_over_out();
        INJECT_LOCK_DROP: begin
          lock_drop_lane = inject_arg;
          lock_drop_wait = max_skew() + 1;
          lock_drop_left = 3;
          force_idle     = max_skew() + 4;
          return '0;
        end
        default: return '0;
      endcase
    endfunction

  endclass

endpackage
