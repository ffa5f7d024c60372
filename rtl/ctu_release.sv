// ============================================================================
// ctu_release.sv : release engine, domain pick and enables
// ============================================================================
module ctu_release
  import ctu_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  input  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_holds,
  output logic [NUM_PORTS-1:0]              port_pop_valid,
  output logic [NUM_PORTS*4-1:0]            port_pop_domain,
  output logic [NUM_DOMAINS-1:0]            dom_en,

  input  logic [NUM_LANES-1:0][NUM_DOMAINS*NUM_PORTS-1:0]  last_at_head,
  input  logic [NUM_LANES-1:0]              fab_out_ready,

  input  logic [NUM_DOMAINS-1:0]            cfg_dom_active,
  input  logic [NUM_DOMAINS*4-1:0]          cfg_expect,
  input  logic                              cfg_preset_valid,
  input  logic [3:0]                        cfg_preset_domain,
  input  logic [15:0]                       cfg_preset_cycle,
  input  logic [3:0]                        cfg_cycle_sel,
  output logic [15:0]                       cycle_readback,
  output logic                              release_event
);

  localparam int ND = NUM_DOMAINS;
  localparam int NP = NUM_PORTS;
  localparam int NL = NUM_LANES;

  // --------------------------------------------------------------------------
  // Configuration copies
  // --------------------------------------------------------------------------
  // Active and expected ports are registered here so that only port_holds
  // arrives late on the pick path.
  logic [ND-1:0]          dom_active_q;
  logic [ND-1:0][NP-1:0]  expect_q;
  logic [ND-1:0]          dom_usable;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dom_active_q <= '0;
      expect_q     <= '0;
    end else begin
      dom_active_q <= cfg_dom_active;
      for (int d = 0; d < ND; d++) begin
        expect_q[d] <= cfg_expect[4*d +: NP];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delivery of last beats
  // --------------------------------------------------------------------------
  // The wait of a domain ends at the edge that moves its last outstanding
  // beat 3, and the pick of that edge already sees it. Everything but
  // fab_out_ready comes from registers, so the late lane ready only gates
  // the lanes that a domain still needs.
  logic [ND-1:0][NP-1:0]  outstanding;
  logic [ND-1:0][NP-1:0]  delivered;
  logic [ND-1:0][NP-1:0]  last_ready;
  logic [ND-1:0][NL-1:0]  needed_lanes;
  logic [ND-1:0]          all_at_head;
  logic [ND-1:0]          lanes_moving;
  logic [ND-1:0]          wait_ends;

  always_comb begin
    for (int d = 0; d < ND; d++) begin
      for (int p = 0; p < NP; p++) begin
        last_ready[d][p] = 1'b0;
        delivered[d][p]  = 1'b0;
        for (int l = 0; l < NL; l++) begin
          last_ready[d][p] = last_ready[d][p] | last_at_head[l][d*NP + p];
          delivered[d][p]  = delivered[d][p] | (last_at_head[l][d*NP + p] & fab_out_ready[l]);
        end
      end
      for (int l = 0; l < NL; l++) begin
        needed_lanes[d][l] = |(outstanding[d] & last_at_head[l][d*NP +: NP]);
      end
      all_at_head[d]  = &(~outstanding[d] | last_ready[d]);
      lanes_moving[d] = &(~needed_lanes[d] | fab_out_ready);
      wait_ends[d]    = all_at_head[d] & lanes_moving[d];
    end
  end

  // --------------------------------------------------------------------------
  // Ready and pick
  // --------------------------------------------------------------------------
  logic [ND-1:0]          waiting;
  logic [ND-1:0]          ready;
  logic [ND-1:0]          pick;
  logic [ND-1:0]          pick_mask;
  logic [ND-1:0]          rr_mask_q;
  logic [ND-1:0]          decision_q;

  always_comb begin
    for (int d = 0; d < ND; d++) begin
      logic all_hold;
      all_hold = 1'b1;
      for (int p = 0; p < NP; p++) begin
        all_hold = all_hold & (port_holds[p*ND + d] | ~expect_q[d][p]);
      end
      waiting[d]    = decision_q[d] | ((|outstanding[d]) & ~wait_ends[d]);
      dom_usable[d] = dom_active_q[d] & (|expect_q[d]) & ~waiting[d];
      ready[d]      = dom_usable[d] & all_hold;
    end
  end

  ctu_rr_pick #(
    .WIDTH          (ND)
  ) u_pick (
    .request        (ready),
    .priority_mask  (rr_mask_q),
    .grant          (pick),
    .next_mask      (pick_mask)
  );

  // --------------------------------------------------------------------------
  // Decision and delivery wait
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decision_q <= '0;
      rr_mask_q  <= '0;
    end else begin
      decision_q <= pick;
      if (|ready) begin
        rr_mask_q <= pick_mask;
      end
    end
  end

  // The outstanding ports are loaded from the decision register rather than
  // from the pick, to keep the pick off their multiplexers. A preset clears
  // them because it discards the domain's queued packets, whose last beats
  // would otherwise never be delivered.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int d = 0; d < ND; d++) begin
        if (cfg_preset_valid && cfg_preset_domain == 4'(d)) begin
          outstanding[d] <= '0;
        end else if (decision_q[d]) begin
          outstanding[d] <= expect_q[d];
        end else begin
          outstanding[d] <= outstanding[d] & ~delivered[d];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Enables and pops
  // --------------------------------------------------------------------------
  // The pops leave the decision register through logic, one cycle ahead of
  // dom_en, so that the readout starts in the cycle after the pick. Their
  // output budget is reduced to match.
  always_comb begin
    port_pop_valid = '0;
    port_pop_domain = '0;
    for (int d = 0; d < ND; d++) begin
      if (decision_q[d]) begin
        for (int p = 0; p < NP; p++) begin
          port_pop_valid[p]         = port_pop_valid[p] | expect_q[d][p];
          port_pop_domain[4*p +: 4] = port_pop_domain[4*p +: 4] | 4'(d);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dom_en        <= '0;
      release_event <= 1'b0;
    end else begin
      dom_en        <= decision_q;
      release_event <= |decision_q;
    end
  end

  // --------------------------------------------------------------------------
  // Release cycle counters
  // --------------------------------------------------------------------------
  logic [ND-1:0][CYCLE_W-1:0]  cycle_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      for (int d = 0; d < ND; d++) begin
        if (cfg_preset_valid && cfg_preset_domain == 4'(d)) begin
          cycle_count[d] <= cfg_preset_cycle;
        end else if (decision_q[d]) begin
          cycle_count[d] <= cycle_count[d] + 1'b1;
        end
      end
    end
  end

  logic [CYCLE_W-1:0] cycle_selected;

  always_comb begin
    cycle_selected = '0;
    for (int d = 0; d < ND; d++) begin
      if (cfg_cycle_sel == 4'(d)) begin
        cycle_selected = cycle_count[d];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cycle_readback <= '0;
    end else begin
      cycle_readback <= cycle_selected;
    end
  end

endmodule
