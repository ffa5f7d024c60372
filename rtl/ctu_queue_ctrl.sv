// ============================================================================
// ctu_queue_ctrl.sv : receive queue slot lists, pops and beat readout
// ============================================================================
module ctu_queue_ctrl
  import ctu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,

  // Receive side
  input  logic                       pkt_valid,
  input  logic [DOM_W-1:0]           pkt_domain,
  output logic [NUM_DOMAINS-1:0]     dom_full,
  input  logic                       link_flush,
  output logic [NUM_DOMAINS-1:0]     flush_stop,
  input  logic                       cfg_preset_valid,
  input  logic [DOM_W-1:0]           cfg_preset_domain,
  input  logic [5:0]                 cfg_preset_cycle,

  // Queue datapath
  output logic                       write_valid,
  output logic [5:0]                 write_slot,
  output logic                       read_valid,
  output logic [6:0]                 read_address,
  output logic [5:0]                 check_cycle,
  output logic                       check_half,
  input  logic [2*SIG_BEAT_W-1:0]    read_signals,
  input  logic [1:0]                 read_corrected,
  input  logic [1:0]                 read_bad,

  // Release
  output logic [NUM_DOMAINS-1:0]     holds,
  input  logic                       pop_valid,
  input  logic [DOM_W-1:0]           pop_domain,
  output logic                       rx_beat_valid,
  output logic [BEAT_W-1:0]          rx_beat_data,
  input  logic                       rx_beat_ready,

  // Credits and events
  output logic                       slot_freed_valid,
  output logic [DOM_W-1:0]           slot_freed_domain,
  output logic [CREDIT_W-1:0]        slot_freed_count,
  output logic                       ev_ecc_corr,
  output logic                       ev_ecc_uncorr
);

  // ==========================================================================
  // Sizes and types
  // ==========================================================================
  localparam int SPD          = SLOTS_PER_DOM;
  localparam int SLOT_W       = (SPD > 1) ? $clog2(SPD) : 1;
  localparam int COUNT_W      = $clog2(SPD + 1);
  localparam int POP_DEPTH    = NUM_DOMAINS;
  localparam int POP_PTR_W    = $clog2(POP_DEPTH);
  localparam int POP_COUNT_W  = $clog2(POP_DEPTH + 1);
  localparam int BEAT_DEPTH   = 8;
  localparam int RESERVE_W    = $clog2(BEAT_DEPTH + 1);
  localparam int BACKLOG_W    = 4;

  typedef struct packed {
    logic [DOM_W-1:0]  domain;
    logic [5:0]        slot;
    logic [5:0]        cycle;
    logic              taken;
    logic              report;
  } pop_t;

  typedef struct packed {
    logic                   uncorrected;
    logic [5:0]             cycle;
    logic [1:0]             index;
    logic [DOM_W-1:0]       domain;
    logic [SIG_BEAT_W-1:0]  signals;
  } beat_t;

  function automatic logic [SLOT_W-1:0] next_position(input logic [SLOT_W-1:0] position);
    return (position == SLOT_W'(SPD - 1)) ? '0 : position + 1'b1;
  endfunction

  function automatic logic [5:0] global_slot(input int domain, input logic [SLOT_W-1:0] position);
    return 6'(domain * SPD) + 6'(position);
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // Slot lists
  logic [SLOT_W-1:0]       head_position     [NUM_DOMAINS];
  logic [SLOT_W-1:0]       tail_position     [NUM_DOMAINS];
  logic [COUNT_W-1:0]      queued            [NUM_DOMAINS];
  logic [COUNT_W-1:0]      occupied          [NUM_DOMAINS];
  logic [5:0]              read_cycle        [NUM_DOMAINS];
  logic [SPD-1:0]          complete          [NUM_DOMAINS];
  logic [SLOT_W-1:0]       head_position_next[NUM_DOMAINS];
  logic [SLOT_W-1:0]       tail_position_next[NUM_DOMAINS];
  logic [COUNT_W-1:0]      queued_next       [NUM_DOMAINS];
  logic [COUNT_W-1:0]      occupied_next     [NUM_DOMAINS];
  logic [5:0]              read_cycle_next   [NUM_DOMAINS];
  logic [SPD-1:0]          complete_next     [NUM_DOMAINS];
  logic [NUM_DOMAINS-1:0]  holds_next;
  logic [NUM_DOMAINS-1:0]  pkt_match;
  logic [NUM_DOMAINS-1:0]  pop_match;
  logic [NUM_DOMAINS-1:0]  preset_match;
  logic [NUM_DOMAINS-1:0]  nonempty;

  // Write pipeline
  logic                    written_valid;
  logic [DOM_W-1:0]        written_domain;
  logic [SLOT_W-1:0]       written_position;
  logic [SLOT_W-1:0]       pkt_tail;
  logic                    pkt_dropped;

  // Preset, one cycle after the request
  logic                    preset_apply;
  logic [DOM_W-1:0]        preset_domain;
  logic [5:0]              preset_cycle;
  logic                    preset_report;
  logic [CREDIT_W-1:0]     preset_count;
  logic                    pending_valid;
  logic [CREDIT_W-1:0]     pending_count;

  // Pops and reader
  pop_t                    pop_record;
  pop_t                    pop_fifo          [POP_DEPTH];
  logic [POP_PTR_W-1:0]    pop_read_pointer;
  logic [POP_PTR_W-1:0]    pop_write_pointer;
  logic [POP_COUNT_W-1:0]  pop_count;
  logic                    pop_waiting;
  pop_t                    start_record;
  logic [5:0]              read_slot;
  logic [DOM_W-1:0]        read_domain;
  logic [5:0]              read_cycle_selected;
  logic                    read_taken;
  pop_t                    current;
  logic                    second_half;
  logic                    beat_room;
  logic                    can_start;
  logic                    start_queued;
  logic                    start_direct;
  logic                    start;
  logic                    enqueue;
  logic                    free_valid;
  logic                    free_report;

  // Read pipeline
  logic                    stage1_valid;
  logic                    stage1_half;
  logic [DOM_W-1:0]        stage1_domain;
  logic [5:0]              stage1_cycle;
  logic                    stage1_empty;
  logic                    stage2_valid;
  logic                    stage2_half;
  logic [DOM_W-1:0]        stage2_domain;
  logic [5:0]              stage2_cycle;
  logic                    stage2_empty;

  // Beat FIFO
  beat_t                   beat_first;
  beat_t                   beat_second;
  beat_t                   beat_entry        [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0]   beat_valid;
  beat_t                   beat_entry_next   [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0]   beat_valid_next;
  logic                    consume;
  logic [RESERVE_W-1:0]    reserved;
  logic [RESERVE_W-1:0]    reserved_next;

  // Events
  logic [1:0]              corr_new;
  logic [1:0]              uncorr_new;
  logic [BACKLOG_W:0]      corr_total;
  logic [BACKLOG_W:0]      uncorr_total;
  logic [BACKLOG_W-1:0]    corr_backlog;
  logic [BACKLOG_W-1:0]    uncorr_backlog;

  // ==========================================================================
  // Request decode
  // ==========================================================================
  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      pkt_match[d]    = pkt_valid && (pkt_domain == DOM_W'(d));
      pop_match[d]    = pop_valid && (pop_domain == DOM_W'(d));
      preset_match[d] = preset_apply && (preset_domain == DOM_W'(d));
      nonempty[d]     = (queued[d] != '0);
    end
  end

  // A packet is dropped by a flush or by a preset of its domain in its own
  // cycle, because it was checked against the old cycle. Its slot is then
  // reported with the preset's discards.
  assign pkt_dropped = link_flush || ((pkt_match & preset_match) != '0);
  assign write_valid = pkt_valid && !pkt_dropped;

  always_comb begin
    pkt_tail   = '0;
    write_slot = '0;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (pkt_match[d]) begin
        pkt_tail   = tail_position[d];
        write_slot = global_slot(d, tail_position[d]);
      end
    end
  end

  // Pop fields are selected from per-domain registers, so the late pop
  // input only drives the select.
  always_comb begin
    pop_record        = '0;
    pop_record.domain = pop_domain;
    pop_record.report = !link_flush;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (pop_match[d]) begin
        pop_record.slot  = global_slot(d, head_position[d]);
        pop_record.cycle = read_cycle[d];
        pop_record.taken = nonempty[d];
      end
    end
  end

  // ==========================================================================
  // Slot lists
  // ==========================================================================
  always_comb begin
    preset_report = 1'b0;
    preset_count  = '0;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      logic [SLOT_W-1:0]   head;
      logic [SLOT_W-1:0]   tail;
      logic [COUNT_W-1:0]  count;
      logic [COUNT_W-1:0]  used;
      logic [5:0]          cycle;
      logic [SPD-1:0]      done;
      logic [CREDIT_W-1:0] discard;

      head  = head_position[d];
      tail  = tail_position[d];
      count = queued[d];
      used  = occupied[d];
      cycle = read_cycle[d];
      done  = complete[d];

      // Complete one cycle after the first write
      if (written_valid && written_domain == DOM_W'(d)) begin
        done[written_position] = 1'b1;
      end

      // Pop
      if (pop_match[d] && nonempty[d]) begin
        done[head] = 1'b0;
        head       = next_position(head);
        count      = count - 1'b1;
        cycle      = cycle + 6'd1;
      end

      // Accept
      if (pkt_match[d] && write_valid) begin
        tail  = next_position(tail);
        count = count + 1'b1;
        used  = used + 1'b1;
      end

      // Last read of a slot
      if (free_valid && current.domain == DOM_W'(d)) begin
        used = used - 1'b1;
      end

      // Discard
      // A preset in the cycle of a flush still sets its domain's read
      // counter, or the tag check would fail from the preset cycle on. The
      // flush withdraws the preset's credit report as usual. A pop in the
      // flush cycle moves one slot from the discard into the counter, so the
      // flush sum is taken from registers to keep the late pop off it.
      discard = CREDIT_W'(count) + CREDIT_W'(pkt_match[d] && pkt_dropped);
      if (preset_match[d]) begin
        cycle         = preset_cycle;
        preset_report = (discard != '0);
        preset_count  = discard;
      end else if (link_flush) begin
        cycle = read_cycle[d] + 6'(queued[d]) + 6'(pkt_match[d]);
      end
      if (link_flush || preset_match[d]) begin
        used  = used - count;
        count = '0;
        head  = tail;
        done  = '0;
      end

      head_position_next[d] = head;
      tail_position_next[d] = tail;
      queued_next[d]        = count;
      occupied_next[d]      = used;
      read_cycle_next[d]    = cycle;
      complete_next[d]      = done;
    end
  end

  // Domains stopped by a flush
  // The same discard test as above, written from registers so that the late
  // pop input only masks a list of one slot.
  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      flush_stop[d] = link_flush && !preset_match[d]
                   && (pkt_match[d] || queued[d] > COUNT_W'(1) || (queued[d] == COUNT_W'(1) && !pop_match[d]));
    end
  end

  // holds follows a pop at once but a new slot only from its registered
  // complete flag, so that holds rises three cycles after pkt_valid.
  always_comb begin
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (link_flush || preset_match[d]) begin
        holds_next[d] = 1'b0;
      end else if (pop_match[d] && nonempty[d]) begin
        holds_next[d] = complete[d][next_position(head_position[d])];
      end else begin
        holds_next[d] = complete[d][head_position[d]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        head_position[d] <= '0;
        tail_position[d] <= '0;
        queued[d]        <= '0;
        occupied[d]      <= '0;
        read_cycle[d]    <= '0;
        complete[d]      <= '0;
      end
      holds    <= '0;
      dom_full <= '0;
    end else begin
      for (int d = 0; d < NUM_DOMAINS; d++) begin
        head_position[d] <= head_position_next[d];
        tail_position[d] <= tail_position_next[d];
        queued[d]        <= queued_next[d];
        occupied[d]      <= occupied_next[d];
        read_cycle[d]    <= read_cycle_next[d];
        complete[d]      <= complete_next[d];
        dom_full[d]      <= (occupied_next[d] == COUNT_W'(SPD));
      end
      holds <= holds_next;
    end
  end

  // Write pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      written_domain   <= pkt_domain;
      written_position <= pkt_tail;
    end
  end

  // ==========================================================================
  // Preset
  // ==========================================================================
  // The port registers the preset and holds its domain and cycle until the
  // next one, so the report below can still name the domain later.
  assign preset_apply  = cfg_preset_valid;
  assign preset_domain = cfg_preset_domain;
  assign preset_cycle  = cfg_preset_cycle;

  // ==========================================================================
  // Pop FIFO and reader
  // ==========================================================================
  assign pop_waiting  = (pop_count != '0);
  assign can_start    = !second_half && beat_room;
  assign start_queued = can_start && pop_waiting;
  assign start_direct = can_start && !pop_waiting && pop_valid;
  assign start        = start_queued || start_direct;
  assign enqueue      = pop_valid && !start_direct;
  assign start_record = pop_waiting ? pop_fifo[pop_read_pointer] : pop_record;
  assign read_slot           = second_half ? current.slot : start_record.slot;
  assign read_domain         = second_half ? current.domain : start_record.domain;
  assign read_cycle_selected = second_half ? current.cycle : start_record.cycle;
  assign read_taken          = second_half ? current.taken : start_record.taken;

  // Entries 0 and 1 in the first cycle, 2 and 3 in the second
  assign read_valid   = second_half || start;
  assign read_address = {read_slot, second_half};

  assign free_valid   = second_half && current.taken;
  assign free_report  = free_valid && current.report && !link_flush;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pop_read_pointer  <= '0;
      pop_write_pointer <= '0;
      pop_count         <= '0;
      second_half       <= 1'b0;
    end else begin
      if (enqueue) begin
        pop_write_pointer <= (pop_write_pointer == POP_PTR_W'(POP_DEPTH - 1)) ? '0 : pop_write_pointer + 1'b1;
      end
      if (start_queued) begin
        pop_read_pointer <= (pop_read_pointer == POP_PTR_W'(POP_DEPTH - 1)) ? '0 : pop_read_pointer + 1'b1;
      end
      pop_count   <= pop_count + POP_COUNT_W'(enqueue) - POP_COUNT_W'(start_queued);
      second_half <= start;
    end
  end

  // A flush withdraws the credit of every pop still to be read, because the
  // partner restarts its credit state.
  always_ff @(posedge core_clk) begin
    if (link_flush) begin
      for (int i = 0; i < POP_DEPTH; i++) begin
        pop_fifo[i].report <= 1'b0;
      end
    end
    if (enqueue) begin
      pop_fifo[pop_write_pointer] <= pop_record;
    end
    if (start) begin
      current        <= start_record;
      current.report <= start_record.report && !link_flush;
    end else if (link_flush) begin
      current.report <= 1'b0;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_half   <= second_half;
    stage1_domain <= read_domain;
    stage1_cycle  <= read_cycle_selected;
    stage1_empty  <= !read_taken;
    stage2_half   <= stage1_half;
    stage2_domain <= stage1_domain;
    stage2_cycle  <= stage1_cycle;
    stage2_empty  <= stage1_empty;
  end

  assign check_cycle = stage2_cycle;
  assign check_half  = stage2_half;

  // A pop of an empty list still delivers its four beats, marked uncorrected
  always_comb begin
    beat_first.uncorrected  = read_bad[0] || stage2_empty;
    beat_first.cycle        = stage2_cycle;
    beat_first.index        = {stage2_half, 1'b0};
    beat_first.domain       = stage2_domain;
    beat_first.signals      = read_signals[SIG_BEAT_W-1:0];
    beat_second.uncorrected = read_bad[1] || stage2_empty;
    beat_second.cycle       = stage2_cycle;
    beat_second.index       = {stage2_half, 1'b1};
    beat_second.domain      = stage2_domain;
    beat_second.signals     = read_signals[2*SIG_BEAT_W-1:SIG_BEAT_W];
  end

  // ==========================================================================
  // Beat FIFO
  // ==========================================================================
  // Entry 0 drives the outputs. A read starts only when the FIFO and the
  // reads in flight leave room for four beats.
  assign consume = beat_valid[0] && rx_beat_ready;

  always_comb begin
    logic [BEAT_DEPTH-1:0] base_valid;
    beat_t                 base_entry [BEAT_DEPTH];
    logic                  at_first;
    logic                  at_second;

    for (int i = 0; i < BEAT_DEPTH; i++) begin
      if (consume) begin
        base_valid[i] = (i < BEAT_DEPTH - 1) ? beat_valid[(i + 1) % BEAT_DEPTH] : 1'b0;
        base_entry[i] = beat_entry[(i + 1) % BEAT_DEPTH];
      end else begin
        base_valid[i] = beat_valid[i];
        base_entry[i] = beat_entry[i];
      end
    end

    for (int i = 0; i < BEAT_DEPTH; i++) begin
      at_first  = !base_valid[i] && ((i == 0) || base_valid[(i + BEAT_DEPTH - 1) % BEAT_DEPTH]);
      at_second = (i > 0) && !base_valid[(i + BEAT_DEPTH - 1) % BEAT_DEPTH]
                          && ((i == 1) || base_valid[(i + BEAT_DEPTH - 2) % BEAT_DEPTH]);
      if (stage2_valid && at_first) begin
        beat_valid_next[i] = 1'b1;
        beat_entry_next[i] = beat_first;
      end else if (stage2_valid && at_second) begin
        beat_valid_next[i] = 1'b1;
        beat_entry_next[i] = beat_second;
      end else begin
        beat_valid_next[i] = base_valid[i];
        beat_entry_next[i] = base_entry[i];
      end
    end
  end

  assign reserved_next = reserved + (start ? RESERVE_W'(4) : '0) - RESERVE_W'(consume);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      reserved   <= '0;
      beat_room  <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      reserved   <= reserved_next;
      beat_room  <= (reserved_next <= RESERVE_W'(BEAT_DEPTH - 4));
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beat_entry[i] <= beat_entry_next[i];
    end
  end

  assign rx_beat_valid = beat_valid[0];
  assign rx_beat_data  = {1'b0, beat_entry[0].uncorrected, beat_entry[0].cycle, beat_entry[0].index,
                          2'b00, beat_entry[0].domain, beat_entry[0].signals};

  // ==========================================================================
  // Freed slots
  // ==========================================================================
  // A read frees at most one slot every second cycle, and the preset's
  // report waits for a cycle without one. preset_domain still holds its
  // domain then, because presets come many cycles apart.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_valid     <= 1'b0;
      pending_count     <= '0;
      slot_freed_valid  <= 1'b0;
      slot_freed_domain <= '0;
      slot_freed_count  <= '0;
    end else begin
      if (link_flush) begin
        pending_valid <= 1'b0;
      end else if (preset_report) begin
        pending_valid <= 1'b1;
        pending_count <= preset_count;
      end else if (!free_report) begin
        pending_valid <= 1'b0;
      end

      if (free_report) begin
        slot_freed_valid  <= 1'b1;
        slot_freed_domain <= current.domain;
        slot_freed_count  <= CREDIT_W'(1);
      end else if (pending_valid && !link_flush) begin
        slot_freed_valid  <= 1'b1;
        slot_freed_domain <= preset_domain;
        slot_freed_count  <= pending_count;
      end else begin
        slot_freed_valid  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // ECC events
  // ==========================================================================
  // Two entries are checked per cycle but an event is one pulse, so the
  // excess waits in a small backlog.
  assign corr_new     = stage2_valid ? {1'b0, read_corrected[0]} + {1'b0, read_corrected[1]} : 2'd0;
  assign uncorr_new   = stage2_valid ? {1'b0, beat_first.uncorrected} + {1'b0, beat_second.uncorrected} : 2'd0;
  assign corr_total   = {1'b0, corr_backlog} + (BACKLOG_W + 1)'(corr_new);
  assign uncorr_total = {1'b0, uncorr_backlog} + (BACKLOG_W + 1)'(uncorr_new);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      corr_backlog   <= '0;
      uncorr_backlog <= '0;
      ev_ecc_corr    <= 1'b0;
      ev_ecc_uncorr  <= 1'b0;
    end else begin
      corr_backlog   <= BACKLOG_W'(corr_total - (BACKLOG_W + 1)'(corr_total != '0));
      uncorr_backlog <= BACKLOG_W'(uncorr_total - (BACKLOG_W + 1)'(uncorr_total != '0));
      ev_ecc_corr    <= (corr_total != '0);
      ev_ecc_uncorr  <= (uncorr_total != '0);
    end
  end

endmodule
