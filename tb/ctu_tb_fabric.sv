// ============================================================================
// ctu_tb_fabric.sv : fabric lane source and sink models
// ============================================================================
package ctu_tb_fabric;

  import ctu_ref::*;

  typedef struct {
    int       port;
    int       dom;
    signals_t sig;
    int       order [4];
  } fabric_packet_t;

  // ==========================================================================
  // fab_in lane: packets of four beats toward the CTU
  // ==========================================================================
  class fabric_source;

    int             lane;
    ctu_model       model;
    ctu_random      rng;
    fabric_packet_t queue [$];
    int             index;
    bit             valid;
    beat_t          data;
    int             gap_percent;
    int             inner_gap_percent;
    bit             vary_fields;
    bit             paused;
    int             accepted;
    longint         stalled_since;
    int             bad_stalls;
    longint         beat_time [4];
    longint         first_beats [$];
    longint         last_beats [$];

    function new(int lane_index, ctu_model reference_model, ctu_random random);
      lane              = lane_index;
      model             = reference_model;
      rng               = random;
      index             = 0;
      valid             = 0;
      data              = '0;
      gap_percent       = 0;
      inner_gap_percent = 0;
      vary_fields       = 0;
      paused            = 0;
      accepted          = 0;
      stalled_since     = -1;
      bad_stalls        = 0;
      beat_time         = '{-1, -1, -1, -1};
    endfunction

    function void push(int port, int dom);
      push_order(port, dom, '{0, 1, 2, 3});
    endfunction

    // The index fields of beats 0 to 3 in the order in which they move
    function void push_order(int port, int dom, int order [4]);
      fabric_packet_t packet;
      packet.port  = port;
      packet.dom   = dom;
      packet.sig   = rng.signals();
      packet.order = order;
      queue.push_back(packet);
    endfunction

    function void flush();
      queue.delete();
      index = 0;
      valid = 0;
      data  = '0;
      stalled_since = -1;
    endfunction

    function bit idle();
      return queue.size() == 0 && !valid;
    endfunction

    // Drop every packet not yet offered; one already offered must complete
    function void trim();
      if (valid || index > 0)
        queue = queue[0:0];
      else
        queue.delete();
    endfunction

    // ready of the cycle in which valid and data stood
    function void step(logic ready, longint t);
      if (valid && $isunknown(ready))
        model.fail($sformatf("fab_in_ready[%0d] is unknown", lane));
      if (valid && ready === 1'b1) begin
        model.fab_in_beat(lane, data);
        stalled_since    = -1;
        beat_time[index] = t;
        index++;
        if (index == 4) begin
          void'(queue.pop_front());
          index = 0;
          accepted++;
          first_beats.push_back(beat_time[0]);
          last_beats.push_back(t);
        end
      end else if (valid && stalled_since < 0) begin
        stalled_since = t;
      end
      if (valid && ready !== 1'b1 && index > 0 && queue[0].dom >= ND)
        bad_stalls++;
      if (valid && ready !== 1'b1 && index > 0)
        model.fab_in_waits(lane);

      if (valid && ready !== 1'b1)
        return;
      if (queue.size() == 0 || (index == 0 && (paused || (gap_percent > 0 && rng.below(100) < gap_percent)))
          || (index > 0 && inner_gap_percent > 0 && rng.below(100) < inner_gap_percent)) begin
        valid = 0;
        data  = '0;
        return;
      end
      valid = 1;
      data  = fabric_beat(queue[0].sig, queue[0].dom, queue[0].port, index, 0, 1'b0);
      data[119:118] = 2'(queue[0].order[index]);

      // The CTU reads port and domain from beat 0 alone, so beats 1 to 3 may
      // name any other pair.
      if (vary_fields && index > 0) begin
        data[115:112] = 4'(queue[0].dom + index);
        data[117:116] = 2'(queue[0].port + index);
      end
    endfunction

  endclass

  // ==========================================================================
  // fab_out lane: takes beats and hands them to the reference
  // ==========================================================================
  class fabric_sink;

    int        lane;
    ctu_model  model;
    ctu_random rng;
    int        ready_percent;
    bit        held_low;
    int        hold_after_index;
    bit        ready;
    bit        stalled;
    beat_t     stalled_beat;
    int        taken;

    function new(int lane_index, ctu_model reference_model, ctu_random random);
      lane             = lane_index;
      model            = reference_model;
      rng              = random;
      ready_percent    = 100;
      held_low         = 0;
      hold_after_index = -1;
      ready            = 0;
      stalled          = 0;
      stalled_beat     = '0;
      taken            = 0;
    endfunction

    function void flush();
      stalled          = 0;
      hold_after_index = -1;
    endfunction

    function void step(logic valid, beat_t data);
      if ($isunknown(valid)) begin
        model.fail($sformatf("fab_out_valid[%0d] is unknown", lane));
        return;
      end
      if (stalled && (valid !== 1'b1 || data !== stalled_beat))
        model.fail($sformatf("fab_out lane %0d drops or changes a beat before it moves (held %s, now valid %b %s)",
                             lane, beat_text(stalled_beat), valid, beat_text(data)));
      if (valid && ready) begin
        model.fab_out_beat(lane, data);
        taken++;
        if (hold_after_index >= 0 && int'(data[119:118]) == hold_after_index) begin
          held_low         = 1;
          hold_after_index = -1;
        end
      end
      stalled      = valid && !ready;
      stalled_beat = data;
      if (held_low)
        ready = 0;
      else if (ready_percent >= 100)
        ready = 1;
      else
        ready = rng.below(100) < ready_percent;
    endfunction

  endclass

endpackage
