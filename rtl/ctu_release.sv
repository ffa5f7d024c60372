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

  input  logic [NUM_DOMAINS*NUM_PORTS-1:0]  delivered,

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
  // Ready and pick
  // --------------------------------------------------------------------------
  logic [ND-1:0][NP-1:0]  outstanding;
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
      waiting[d]    = decision_q[d] | (|outstanding[d]);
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
          outstanding[d] <= outstanding[d] & ~delivered[d*NP +: NP];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Enables and pops
  // --------------------------------------------------------------------------
  logic [NP-1:0]     pop_next;
  logic [3:0]        domain_next;

  always_comb begin
    pop_next    = '0;
    domain_next = '0;
    for (int d = 0; d < ND; d++) begin
      if (decision_q[d]) begin
        pop_next    = pop_next | expect_q[d];
        domain_next = domain_next | 4'(d);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dom_en         <= '0;
      port_pop_valid <= '0;
      release_event  <= 1'b0;
    end else begin
      dom_en         <= decision_q;
      port_pop_valid <= pop_next;
      release_event  <= |decision_q;
    end
  end

  always_ff @(posedge core_clk) begin
    port_pop_domain <= {NP{domain_next}};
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
