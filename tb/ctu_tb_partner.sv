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
    INJECT_LOCK_DROP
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
    train_mode_t train_mode;
    int          train_idle_toggle;
    int          tx_seq;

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
      send_enable   = 1;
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
      for (int i = 0; i < 8; i++)
        history[i] = '0;
      for (int d = 0; d < ND; d++) begin
        tx_cycle[d]  = 0;
        rx_expect[d] = 0;
        hold[d]      = 0;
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
    function void preset(int d, int c);
      queued_t kept [$];
      tx_cycle[d]  = c & 16'hFFFF;
      rx_expect[d] = c & 16'hFFFF;
      discarded[d] += slot_time[d].size();
      slot_time[d].delete();
      model.partner_occupied[port][d] = 0;
      foreach (tx_queue[i])
        if (tx_queue[i].dom != d)
          kept.push_back(tx_queue[i]);
      tx_queue = kept;
    endfunction

    function void retrain();
      retrain_request = 1;
    endfunction

    function void queue_packet(int d);
      queued_t item;
      item.dom = d;
      item.sig = rng.signals();
      tx_queue.push_back(item);
    endfunction

    function void queue_signals(int d, signals_t sig);
      queued_t item;
      item.dom = d;
      item.sig = sig;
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
      receive(from_ctu, t);
      consume(t);
      history[(t + 1) % 8] = transmit(t + 1);
      history_cycle = t + 1;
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

    function void update_lock();
      if (lock_delay > 0) begin
        lock_delay--;
        lock = 4'h0;
        return;
      end
      lock = 4'hF;
      if (lock_drop_wait > 0) begin
        lock_drop_wait--;
        return;
      end
      if (lock_drop_left > 0) begin
        lock[lock_drop_lane] = 1'b0;
        lock_drop_left--;
      end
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

      case (state)
        LINK_DOWN: begin
          down_training = train ? down_training + 1 : 0;
          if (accepted && down_training >= align_delay)
            state = LINK_ACK;
        end
        LINK_ACK: begin
          if (accepted && ack)
            enter_up();
          else if (!train)
            ack_data_flits++;
        end
        LINK_UP: begin
          if (train) begin
            if (rx_seen_data && accepted) begin
              link_downs_seen++;
              discard_slots();
              reload_credits();
              tx_flit      = 0;
              rx_seen_data = 0;
              state        = LINK_ACK;
            end
          end else begin
            rx_seen_data = 1;
            classify(flit, t);
          end
        end
        default: ;
      endcase
    endfunction

    function void enter_up();
      state    = LINK_UP;
      tolerate = 0;
      guard = 8;
      rx_seen_data = 0;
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
      if (cycle != rx_expect[d])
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
      for (int k = 0; k < ND && cd < 0; k++) begin
        int e = (return_next + k) % ND;
        if (return_pending[e])
          cd = e;
      end
      if (cd >= 0) begin
        header = header_word(d, tx_cycle[d], 1'b1, cd, freed[cd] & 15);
        return_pending[cd] = 0;
        unreturned[cd]     = 0;
        return_next = (cd + 1) % ND;
      end else begin
        header = header_word(d, tx_cycle[d], 1'b0, 0, 0);
      end
      tx_packet = build_packet(header, item.sig);
      tx_record.dom   = d;
      tx_record.cycle = tx_cycle[d];
      tx_record.sig   = item.sig;
      tx_record_valid = 1;
      tx_cycle[d] = (tx_cycle[d] + 1) & 16'hFFFF;
      if (!ignore_credit)
        credit[d]--;
      tx_sent++;
      tx_flit = 1;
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
      if (inject == INJECT_CREDIT_CRC) begin
        flit[100] = !flit[100];
        inject = INJECT_NONE;
        model.mark_port_error(port);
      end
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
          flit = start_packet(item, t, 1'b1);
          tx_record_valid = 0;
          return flit;
        end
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
