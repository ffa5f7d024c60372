// ============================================================================
// ctu_credit.sv : link credits and credit-return queue
// ============================================================================
module ctu_credit
  import ctu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic [1:0]              link_state,
  input  logic                    link_up_start,
  input  logic                    data_seen_next,

  // Credits for the partner's slots
  input  logic                    credit_take_valid,
  input  logic [3:0]              credit_take_domain,
  input  logic                    refund_valid,
  input  logic [3:0]              refund_domain,
  input  logic [3:0]              rx_credit_valid,
  input  logic [15:0]             rx_credit_domain,
  input  logic [15:0]             rx_credit_count,
  output logic [NUM_DOMAINS-1:0]  credit_avail,
  output logic                    credit_error,

  // Returns for the slots freed here
  input  logic                    slot_freed_valid,
  input  logic [3:0]              slot_freed_domain,
  input  logic [4:0]              slot_freed_count,
  input  logic                    dropped_valid,
  input  logic [3:0]              dropped_domain,
  output logic [3:0]              return_valid,
  output logic [15:0]             return_domain,
  output logic [15:0]             return_count,
  input  logic [3:0]              return_taken
);

  localparam int ND    = NUM_DOMAINS;
  localparam int DEPTH = NUM_DOMAINS;

  localparam logic [1:0] LINK_UP = 2'd2;

  // --------------------------------------------------------------------------
  // Received returns
  // --------------------------------------------------------------------------
  logic [3:0]           received_last [ND];
  logic [3:0]           received_delta [ND];
  logic [3:0]           checked_delta [ND];
  logic [3:0]           latest_count [ND];
  logic [ND-1:0]        credit_take;
  logic [ND-1:0]        credit_refund;
  logic [ND-1:0]        refund_over;
  logic [ND-1:0]        return_over;
  logic [CREDIT_W-1:0]  credit_count [ND];
  logic [CREDIT_W-1:0]  credit_next [ND];
  logic                 returns_open;

  // Returns are taken only in Up. After a return above the slot count they
  // are closed at once, because the flits that followed it passed the receive
  // check before the link error could be raised.
  assign returns_open = link_state == LINK_UP && !credit_error;

  // Latest return of each domain
  // Several returns of one domain in a flit collapse to the last one, because
  // the counts are cumulative.
  always_comb begin
    for (int d = 0; d < ND; d++) begin
      latest_count[d] = received_last[d];
      for (int k = 0; k < 4; k++) begin
        if (returns_open && rx_credit_valid[k] && rx_credit_domain[4*k +: 4] == 4'(d)) begin
          latest_count[d] = rx_credit_count[4*k +: 4];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || link_up_start) begin
      for (int d = 0; d < ND; d++) begin
        received_last[d]  <= '0;
        received_delta[d] <= '0;
      end
    end else begin
      for (int d = 0; d < ND; d++) begin
        received_last[d]  <= latest_count[d];
        received_delta[d] <= latest_count[d] - received_last[d];
      end
    end
  end

  // Returns above the slot count
  // A return is checked in its own register stage, against the counter that
  // it will meet, so that neither the return decode nor the credit view
  // grows. That counter already counts this cycle's take and refund.
  always_comb begin
    for (int d = 0; d < ND; d++) begin
      logic [CREDIT_W:0] reach;
      credit_take[d]   = credit_take_valid && credit_take_domain == 4'(d);
      credit_refund[d] = refund_valid && refund_domain == 4'(d);
      reach            = (CREDIT_W + 1)'(credit_count[d]) + (CREDIT_W + 1)'(checked_delta[d])
                       + (CREDIT_W + 1)'(received_delta[d]) + (CREDIT_W + 1)'(credit_refund[d]);
      return_over[d]   = credit_take[d] ? reach > (CREDIT_W + 1)'(SLOTS_PER_DOM + 1)
                                        : reach > (CREDIT_W + 1)'(SLOTS_PER_DOM);
    end
  end

  // A refund that would take a counter above the slots is not applied. Only
  // a return above the slot count that passed its check can cause it, so it
  // is a link error like that return.
  always_comb begin
    for (int d = 0; d < ND; d++) begin
      logic [CREDIT_W:0] level;
      level          = (CREDIT_W + 1)'(credit_count[d]) + (CREDIT_W + 1)'(checked_delta[d]) + (CREDIT_W + 1)'(1);
      refund_over[d] = credit_refund[d] && (credit_take[d] ? level > (CREDIT_W + 1)'(SLOTS_PER_DOM + 1)
                                                           : level > (CREDIT_W + 1)'(SLOTS_PER_DOM));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || link_up_start) begin
      credit_error <= 1'b0;
      for (int d = 0; d < ND; d++) begin
        checked_delta[d] <= '0;
      end
    end else begin
      credit_error <= return_over != '0 || refund_over != '0;
      for (int d = 0; d < ND; d++) begin
        checked_delta[d] <= (return_over[d] || credit_error) ? 4'd0 : received_delta[d];
      end
    end
  end

  // Counter update
  always_comb begin
    for (int d = 0; d < ND; d++) begin
      credit_next[d] = credit_count[d] + CREDIT_W'(checked_delta[d])
                     + CREDIT_W'(credit_refund[d] && !refund_over[d]) - CREDIT_W'(credit_take[d]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || link_up_start) begin
      for (int d = 0; d < ND; d++) begin
        credit_count[d] <= CREDIT_W'(SLOTS_PER_DOM);
      end
    end else begin
      for (int d = 0; d < ND; d++) begin
        credit_count[d] <= credit_next[d];
      end
    end
  end

  // credit_avail follows the counter without lag, so the scheduler can never
  // take the last credit twice. It is registered from the next value of the
  // partner-data flag, so it falls at the same edge at which the link leaves
  // Up or Error.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_avail <= '0;
    end else begin
      for (int d = 0; d < ND; d++) begin
        credit_avail[d] <= data_seen_next && (link_up_start || credit_next[d] != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Freed slots
  // --------------------------------------------------------------------------
  logic        free_valid;
  logic [3:0]  free_domain;
  logic [3:0]  freed_total [ND];
  logic [3:0]  freed_next;

  logic [DEPTH-1:0]  entry_valid;
  logic [3:0]        entry_domain [DEPTH];
  logic [3:0]        entry_count [DEPTH];

  // Single releases
  // A packet dropped after its CRC passed never took a slot, but the partner
  // spent a credit on it, so its credit is returned like a freed slot. Such
  // releases wait for a cycle without a slot report, and the next one to go
  // is picked a cycle ahead.
  logic [ND-1:0]  drop_owed;
  logic [ND-1:0]  drop_next;
  logic [ND-1:0]  split_ready;
  logic [ND-1:0]  candidate;
  logic           slot_over;
  logic [3:0]     slot_cap;
  logic           pick_valid;
  logic [3:0]     pick_domain;
  logic           pick_drop;
  logic           pick_blocked;
  logic           owed_apply;

  // A pick that would take its domain's waiting return past 15 slots waits
  assign owed_apply = pick_valid && !slot_freed_valid && !pick_blocked;

  assign free_valid  = slot_freed_valid || owed_apply;
  assign free_domain = slot_freed_valid ? slot_freed_domain : pick_domain;

  always_comb begin
    for (int d = 0; d < ND; d++) begin
      drop_next[d] = (dropped_valid && dropped_domain == 4'(d))
                  || (drop_owed[d] && !(owed_apply && pick_drop && pick_domain == 4'(d)));
      candidate[d] = drop_next[d]
                  || (split_ready[d] && !(owed_apply && !pick_drop && pick_domain == 4'(d)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || link_up_start) begin
      drop_owed  <= '0;
      pick_valid <= 1'b0;
    end else begin
      drop_owed  <= drop_next;
      pick_valid <= candidate != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    pick_domain <= '0;
    pick_drop   <= 1'b0;
    for (int d = ND - 1; d >= 0; d--) begin
      if (candidate[d]) begin
        pick_domain <= 4'(d);
        pick_drop   <= drop_next[d];
      end
    end
  end

  if (SLOTS_PER_DOM >= 16) begin : g_split
    // A return must cover at most 15 unreturned slots of its domain, or the
    // count could read as no change modulo 16 (a preset discard of 15 plus
    // a popped slot freed before the return leaves, for example). A release
    // that would pass 15 is cut to fit, and the rest is owed and added once
    // the waiting return has left. While credits are conserved, at most one
    // slot is ever owed.
    logic [ND-1:0]  split_owed;
    logic [3:0]     covered [ND];
    logic [ND-1:0]  popped;
    logic [3:0]     kept_cap [ND];
    logic [ND-1:0]  kept_over;
    logic [3:0]     slot_room;
    logic [3:0]     slot_amount;

    // Waiting return of each domain leaving this cycle
    always_comb begin
      for (int d = 0; d < ND; d++) begin
        popped[d] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          popped[d] = popped[d] || (return_taken[i] && entry_valid[i] && entry_domain[i] == 4'(d));
        end
      end
    end

    // Cut release
    // The limit and the cut total of each domain are formed from registers,
    // and only the choice waits for the pop, to keep the count update short.
    // The total after a cut is the count last sent plus 15.
    always_comb begin
      for (int d = 0; d < ND; d++) begin
        kept_cap[d]  = freed_total[d] + ~covered[d];
        kept_over[d] = slot_freed_count > {1'b0, ~covered[d]};
      end

      slot_room = 4'd15;
      slot_cap  = '0;
      slot_over = 1'b0;
      for (int d = 0; d < ND; d++) begin
        if (slot_freed_domain == 4'(d)) begin
          slot_room = popped[d] ? 4'd15 : ~covered[d];
          slot_cap  = popped[d] ? freed_total[d] - 4'd1 : kept_cap[d];
          slot_over = popped[d] ? slot_freed_count[4] : kept_over[d];
        end
      end
      slot_amount = slot_over ? slot_room : slot_freed_count[3:0];

      pick_blocked = 1'b0;
      for (int d = 0; d < ND; d++) begin
        if (pick_domain == 4'(d)) begin
          pick_blocked = covered[d] == 4'd15;
        end
      end
    end

    always_comb begin
      for (int d = 0; d < ND; d++) begin
        logic queued;
        queued = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
          queued = queued || (entry_valid[j] && entry_domain[j] == 4'(d));
        end
        split_ready[d] = split_owed[d] && !queued;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || link_up_start) begin
        split_owed <= '0;
        for (int d = 0; d < ND; d++) begin
          covered[d] <= '0;
        end
      end else begin
        for (int d = 0; d < ND; d++) begin
          if (slot_freed_valid && slot_over && slot_freed_domain == 4'(d)) begin
            split_owed[d] <= 1'b1;
          end else if (owed_apply && !pick_drop && pick_domain == 4'(d)) begin
            split_owed[d] <= 1'b0;
          end

          if (free_valid && free_domain == 4'(d)) begin
            covered[d] <= (popped[d] ? 4'd0 : covered[d]) + (slot_freed_valid ? slot_amount : 4'd1);
          end else if (popped[d]) begin
            covered[d] <= '0;
          end
        end
      end
    end
  end else begin : g_direct
    // At most SLOTS_PER_DOM slots are freed at once, below 16
    logic unused_count;

    assign slot_over    = 1'b0;
    assign slot_cap     = '0;
    assign split_ready  = '0;
    assign pick_blocked = 1'b0;
    assign unused_count = slot_freed_count[4];
  end

  // Cumulative count
  // Both candidate sums are formed from registers and chosen late, because
  // slot_freed_valid arrives with the deepest path of the queue update.
  logic [3:0]  slot_total;
  logic [3:0]  pick_total;

  always_comb begin
    slot_total = '0;
    pick_total = '0;
    for (int d = 0; d < ND; d++) begin
      if (slot_freed_domain == 4'(d)) begin
        slot_total = freed_total[d];
      end
      if (pick_domain == 4'(d)) begin
        pick_total = freed_total[d];
      end
    end
    if (!slot_freed_valid) begin
      freed_next = pick_total + 4'd1;
    end else if (slot_over) begin
      freed_next = slot_cap;
    end else begin
      freed_next = slot_total + slot_freed_count[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || link_up_start) begin
      for (int d = 0; d < ND; d++) begin
        freed_total[d] <= '0;
      end
    end else if (free_valid) begin
      for (int d = 0; d < ND; d++) begin
        if (free_domain == 4'(d)) begin
          freed_total[d] <= freed_next;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return queue
  // --------------------------------------------------------------------------
  // Each domain has at most one entry, whose count is kept current, so the
  // queue never overflows. Entries leave from the head in arrival order.
  logic [DEPTH-1:0]  slot_match;
  logic [DEPTH-1:0]  pick_match;
  logic [DEPTH-1:0]  entry_match;
  logic              any_match;
  logic [DEPTH-1:0]  shift_valid;
  logic [DEPTH-1:0]  shift_match;
  logic [DEPTH-1:0]  previous_valid;
  logic [3:0]        shift_domain [DEPTH];
  logic [3:0]        shift_count [DEPTH];
  logic [DEPTH-1:0]  valid_next;
  logic [3:0]        domain_next [DEPTH];
  logic [3:0]        count_next [DEPTH];
  logic [2:0]        pop_count;
  logic              push;
  logic              popped_match;

  // Taken entries always form a prefix
  always_comb begin
    pop_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (return_taken[i]) begin
        pop_count = 3'(i + 1);
      end
    end
  end

  // The entry of the freed domain, if any, and whether it leaves this cycle
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      slot_match[j] = entry_valid[j] && entry_domain[j] == slot_freed_domain;
      pick_match[j] = entry_valid[j] && entry_domain[j] == pick_domain;
    end
    entry_match  = slot_freed_valid ? slot_match : pick_match;
    any_match    = slot_freed_valid ? slot_match != '0 : pick_match != '0;
    popped_match = (entry_match[3:0] & return_taken) != '0;

    for (int j = 0; j < DEPTH; j++) begin
      shift_valid[j]  = 1'b0;
      shift_match[j]  = 1'b0;
      shift_domain[j] = entry_domain[j];
      shift_count[j]  = entry_count[j];
      for (int step = 0; step <= 4; step++) begin
        if (pop_count == 3'(step) && j + step < DEPTH) begin
          shift_valid[j]  = entry_valid[j + step];
          shift_match[j]  = entry_match[j + step];
          shift_domain[j] = entry_domain[j + step];
          shift_count[j]  = entry_count[j + step];
        end
      end
    end

    push           = free_valid && !(any_match && !popped_match);
    previous_valid = {shift_valid[DEPTH-2:0], 1'b1};

    for (int j = 0; j < DEPTH; j++) begin
      valid_next[j]  = shift_valid[j];
      domain_next[j] = shift_domain[j];
      count_next[j]  = shift_count[j];
      if (free_valid && shift_match[j]) begin
        count_next[j] = freed_next;
      end
      if (push && !shift_valid[j] && previous_valid[j]) begin
        valid_next[j]  = 1'b1;
        domain_next[j] = free_domain;
        count_next[j]  = freed_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || link_up_start) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      entry_domain[j] <= domain_next[j];
      entry_count[j]  <= count_next[j];
    end
  end

  // Head of the queue toward the transmitter
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      return_valid[i]         = entry_valid[i];
      return_domain[4*i +: 4] = entry_domain[i];
      return_count[4*i +: 4]  = entry_count[i];
    end
  end

endmodule
