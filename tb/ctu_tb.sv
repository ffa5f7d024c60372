// ============================================================================
// ctu_tb.sv : Incheon-CTU self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module ctu_tb;

  import ctu_ref::*;
  import ctu_tb_partner::*;
  import ctu_tb_fabric::*;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================
  real    period_ns;
  string  test_name;
  longint seed;
  int     align_delay;

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;

  logic [127:0]   phy_rx   [PORTS];
  logic [3:0]     phy_lock [PORTS];
  wire  [127:0]   phy_tx   [PORTS];

  logic [3:0]     fab_in_valid  = '0;
  wire  [3:0]     fab_in_ready;
  logic [511:0]   fab_in_data   = '0;
  wire  [3:0]     fab_out_valid;
  logic [3:0]     fab_out_ready = '0;
  wire  [511:0]   fab_out_data;
  wire  [ND-1:0]  dom_en;

  logic           apb_psel    = 1'b0;
  logic           apb_penable = 1'b0;
  logic           apb_pwrite  = 1'b0;
  logic [11:0]    apb_paddr   = '0;
  logic [31:0]    apb_pwdata  = '0;
  logic [3:0]     apb_pstrb   = '0;
  logic [2:0]     apb_pprot   = '0;
  wire  [31:0]    apb_prdata;
  wire            apb_pready;
  wire            apb_pslverr;
  wire            irq;

  logic           test_mode = 1'b0;
  logic           scan_en   = 1'b0;
  logic [22:0]    scan_in   = '0;
  wire  [22:0]    scan_out;

  initial
    for (int p = 0; p < PORTS; p++) begin
      phy_rx[p]   = '0;
      phy_lock[p] = '0;
    end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  ctu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .phy0_rx_data  (phy_rx[0]),
    .phy0_rx_lock  (phy_lock[0]),
    .phy0_tx_data  (phy_tx[0]),
    .phy1_rx_data  (phy_rx[1]),
    .phy1_rx_lock  (phy_lock[1]),
    .phy1_tx_data  (phy_tx[1]),
    .phy2_rx_data  (phy_rx[2]),
    .phy2_rx_lock  (phy_lock[2]),
    .phy2_tx_data  (phy_tx[2]),
    .phy3_rx_data  (phy_rx[3]),
    .phy3_rx_lock  (phy_lock[3]),
    .phy3_tx_data  (phy_tx[3]),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_data  (fab_out_data),
    .dom_en        (dom_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  ctu_model      model;
  ctu_random     rng;
  link_partner   partner [PORTS];
  fabric_source  source  [LANES];
  fabric_sink    sink    [LANES];

  longint now               = 0;
  longint trace_from        = -1;
  longint trace_to          = -1;
  bit     checks_on         = 0;
  bit     ending            = 0;
  int     core_reset_cycles = 0;
  longint cycle_limit       = 40000;
  int     link_up_limit     = 31;

  logic [31:0] mirror_dom_active;
  logic [31:0] mirror_lane_map;
  logic [31:0] mirror_irq_enable;
  logic [31:0] mirror_expect [ND];
  int          link_errors [PORTS];
  int          link_downs  [PORTS];

  function automatic void reset_mirrors();
    mirror_dom_active = '0;
    mirror_lane_map   = LANE_MAP_RESET;
    mirror_irq_enable = '0;
    for (int d = 0; d < ND; d++)
      mirror_expect[d] = 32'hF;
    for (int p = 0; p < PORTS; p++) begin
      link_errors[p] = 0;
      link_downs[p]  = 0;
    end
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng   = new(seed);
    model = new();
    for (int p = 0; p < PORTS; p++)
      partner[p] = new(p, model, rng);
    if ($value$plusargs("align_delay=%d", align_delay))
      for (int p = 0; p < PORTS; p++)
        partner[p].align_delay = align_delay;
    for (int l = 0; l < LANES; l++) begin
      source[l] = new(l, model, rng);
      sink[l]   = new(l, model, rng);
    end
    reset_mirrors();
  end

  // Core clock from +period_ns; the APB clock runs at 100 MHz with an unrelated phase
  initial begin
    #0.1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Cycle loop: sample the pins, step the models, drive the next cycle
  // ==========================================================================
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (model != null) begin
      cycle_step();
      for (int p = 0; p < PORTS; p++) begin
        for (int l = 0; l < LANES; l++)
          phy_rx[p][32*l +: 32] <= partner[p].lane_word(l);
        phy_lock[p] <= partner[p].lock;
      end
      for (int l = 0; l < LANES; l++) begin
        fab_in_valid[l]             <= source[l].valid;
        fab_in_data[128*l +: 128]   <= source[l].data;
        fab_out_ready[l]            <= sink[l].ready;
      end
      if (!ending && model.errors >= model.max_errors) begin
        ending = 1;
        $display("BENCH FAIL: %0d mismatches in run %s, stopped at cycle %0d", model.errors, test_name, now);
        $finish;
      end
      if (!ending && now > cycle_limit) begin
        ending = 1;
        $display("BENCH FAIL: watchdog, run %s passed cycle %0d, 40,000 cycles into its part", test_name, cycle_limit);
        $finish;
      end
      now++;
    end
  end

  function automatic void cycle_step();
    flit_t tx [PORTS];
    tx[0] = phy_tx[0];
    tx[1] = phy_tx[1];
    tx[2] = phy_tx[2];
    tx[3] = phy_tx[3];
    model.now = now;

    // Outputs are judged from the fifth edge of a reset, when a synchronous reset has reached them
    if (core_reset_cycles >= 5) begin
      if (fab_in_ready !== '0 || fab_out_valid !== '0 || dom_en !== '0)
        model.fail($sformatf("core reset: fab_in_ready %b fab_out_valid %b dom_en %b, all must be low",
                             fab_in_ready, fab_out_valid, dom_en));
      for (int p = 0; p < PORTS; p++)
        if (tx[p] !== '0)
          model.fail($sformatf("core reset: phy%0d_tx_data is %h, must be zero", p, tx[p]));
    end

    // Before reset has acted the PHY outputs are not judged
    for (int p = 0; p < PORTS; p++) begin
      model.tx_pins(p, tx[p]);
      partner[p].step((checks_on || core_reset_cycles >= 5) ? tx[p] : '0, now);
    end

    if (now >= trace_from && now <= trace_to)
      trace_cycle(tx);

    for (int p = 0; p < PORTS; p++)
      pins_step(p, tx[p]);
    if (core_reset_cycles == 0 && dom_en !== '0 && now >= model.window_start && now <= model.window_end)
      for (int d = 0; d < 2; d++)
        if (dom_en[d])
          release_seen(d);

    if (core_reset_cycles == 0 && checks_on) begin
      if ($isunknown(fab_in_ready) || $isunknown(fab_out_valid) || (apb_presetn === 1'b1 && $isunknown(irq)))
        model.fail($sformatf("unknown control output: fab_in_ready %b fab_out_valid %b irq %b", fab_in_ready, fab_out_valid, irq));
      model.dom_en_sample(dom_en);
      model.flush_tick();
      for (int l = 0; l < LANES; l++) begin
        model.fab_out_valid_check(l, fab_out_valid[l]);
        sink[l].step(fab_out_valid[l], fab_out_data[128*l +: 128]);
        source[l].step(fab_in_ready[l], now);
      end
      model.lone_packets_start();
      model.lone_packets_judge();
    end
  endfunction

  // Pin trace between +trace_from and +trace_to
  initial
    if ($value$plusargs("trace_from=%d", trace_from) && !$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 100;

  function automatic void trace_cycle(flit_t tx [PORTS]);
    string text = $sformatf("%0d: dom_en %b", now, dom_en);
    for (int l = 0; l < LANES; l++) begin
      beat_t beat = fab_out_data[128*l +: 128];
      if (fab_out_valid[l])
        text = {text, $sformatf(" | out%0d %s d%0d p%0d i%0d c%0d", l, fab_out_ready[l] ? "moves" : "waits",
                                beat[115:112], beat[117:116], beat[119:118], beat[125:120])};
    end
    for (int l = 0; l < LANES; l++) begin
      beat_t beat = fab_in_data[128*l +: 128];
      if (fab_in_valid[l])
        text = {text, $sformatf(" | in%0d %s d%0d p%0d i%0d", l, fab_in_ready[l] ? "moves" : "waits",
                                beat[115:112], beat[117:116], beat[119:118])};
    end
    for (int p = 0; p < PORTS; p++)
      if (tx[p][2:0] == 3'd1 || tx[p][2:0] == 3'd2)
        text = {text, $sformatf(" | tx%0d %h", p, tx[p][31:0])};
    $display("%s", text);
  endfunction

  // ==========================================================================
  // Transmit pins and release times, for ack_hold and release_rate
  // ==========================================================================
  int      pin_flit [PORTS];
  packet_t pin_packet [PORTS];
  longint  pin_header_at [PORTS];
  longint  pin_header_before [PORTS];
  longint  pin_packet_end [PORTS];
  bit      pin_cut_check = 0;
  int      ack_run [PORTS];
  int      ack_run_last [PORTS];
  int      ack_runs [PORTS];

  function automatic void pins_step(int p, flit_t flit);
    bit ack;
    int seq;
    if (training_of(flit, ack, seq)) begin
      if (pin_flit[p] > 0 && pin_cut_check && core_reset_cycles == 0)
        model.fail($sformatf("port %0d sends training after flit %0d of a packet, the packet must be finished first (section 4.1)",
                             p, pin_flit[p]));
      pin_flit[p] = 0;
      ack_run[p]  = ack ? ack_run[p] + 1 : 0;
      return;
    end
    if (ack_run[p] > 0) begin
      ack_run_last[p] = ack_run[p];
      ack_runs[p]++;
      ack_run[p] = 0;
    end
    if (pin_flit[p] > 0) begin
      pin_packet[p][128*pin_flit[p] +: 128] = flit;
      pin_flit[p] = (pin_flit[p] + 1) % 4;
      if (pin_flit[p] == 0)
        pin_packet_end[p] = now;
    end else if (flit[2:0] == 3'd1) begin
      pin_packet[p][127:0] = flit;
      pin_flit[p]          = 1;
      pin_header_before[p] = pin_header_at[p];
      pin_header_at[p]     = now;
    end
  endfunction

  longint release_first [2];
  longint release_last [2];
  longint release_gap_max [2];
  int     release_count [2];

  function automatic void release_seen(int d);
    if (release_count[d] > 0 && now - release_last[d] > release_gap_max[d])
      release_gap_max[d] = now - release_last[d];
    if (release_count[d] == 0)
      release_first[d] = now;
    release_last[d] = now;
    release_count[d]++;
  endfunction

  // Setup phases counted in apb_pclk edges from the edges of core_rst_n
  int pclk_after_fall = -1;
  int pclk_after_rise = -1;
  int setup_after_fall;
  int setup_after_rise;

  always @(negedge core_rst_n) begin
    pclk_after_fall = 0;
    pclk_after_rise = -1;
  end

  always @(posedge core_rst_n)
    pclk_after_rise = 0;

  always @(posedge apb_pclk) begin
    if (pclk_after_fall >= 0)
      pclk_after_fall++;
    if (pclk_after_rise >= 0)
      pclk_after_rise++;
    if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
      setup_after_fall = pclk_after_fall;
      setup_after_rise = pclk_after_rise;
    end
  end

  // Watchdog on simulated time, for a stopped clock
  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog, run %s reached 2 ms of simulated time", test_name);
    $finish;
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  function automatic bit partners_up(logic [3:0] ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && !partner[p].up())
        return 0;
    return 1;
  endfunction

  function automatic string partner_states();
    string text = "";
    for (int p = 0; p < PORTS; p++)
      text = {text, $sformatf(" partner %0d %s (last CTU training ack %0b, %0d other flits seen in Ack);",
                              p, partner[p].state.name(), partner[p].last_ctu_ack, partner[p].ack_data_flits)};
    return text;
  endfunction

  task automatic wait_links(logic [3:0] ports, int limit);
    int          waited = 0;
    logic [31:0] status;
    while (!partners_up(ports)) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail({"links did not come up:", partner_states()});
        return;
      end
    end
    for (int tries = 0; tries < 20; tries++) begin
      reg_read(REG_STATUS, status);
      if ((status[3:0] & ports) == ports)
        return;
    end
    model.fail($sformatf("STATUS reads %h, link up expected for ports %b", status, ports));
  endtask

  function automatic bit credits_settled(output string text);
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      if (!partner[p].up())
        continue;
      for (int d = 0; d < ND; d++) begin
        int expected = SPD - model.held[p][d].size() - model.leaked[p][d];
        if (partner[p].credit[d] != expected)
          text = {text, $sformatf(" partner %0d holds %0d credits of domain %0d, %0d expected;", p, partner[p].credit[d], d, expected)};
      end
    end
    return text == "";
  endfunction

  function automatic bit traffic_quiet();
    if (!model.quiet())
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (partner[p].up() && !partner[p].idle())
        return 0;
    for (int l = 0; l < LANES; l++)
      if (!source[l].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit);
    int    waited = 0;
    string text;
    while (!traffic_quiet() || !credits_settled(text)) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        string lanes = "";
        for (int l = 0; l < LANES; l++)
          if (!source[l].idle())
            lanes = {lanes, $sformatf(" fab_in lane %0d has %0d packets left (stalled since cycle %0d);",
                                      l, source[l].queue.size(), source[l].stalled_since)};
        for (int p = 0; p < PORTS; p++)
          if (partner[p].up() && !partner[p].idle())
            lanes = {lanes, $sformatf(" partner %0d has %0d packets left;", p, partner[p].tx_queue.size())};
        void'(credits_settled(text));
        model.fail({"traffic did not settle:", model.pending_text(), lanes, text});
        return;
      end
    end
    core_cycles(10);
  endtask

  task automatic wait_irq(logic value, int limit);
    for (int i = 0; i < limit; i++) begin
      if (irq === value)
        return;
      pclk_cycles(1);
    end
    model.fail($sformatf("irq is %b, %b expected", irq, value));
  endtask

  // ==========================================================================
  // APB4 master
  // ==========================================================================
  // The transfer runs in a process of its own, which keeps the test tasks small.
  bit          apb_request     = 0;
  bit          apb_req_write   = 0;
  logic [11:0] apb_req_addr    = '0;
  logic [31:0] apb_req_wdata   = '0;
  logic [3:0]  apb_req_strb    = '0;
  logic [31:0] apb_rsp_rdata   = '0;
  bit          apb_rsp_slverr  = 0;
  bit          apb_rsp_dropped = 0;

  always begin : apb_master
    int waited;
    @(posedge apb_pclk);
    if (apb_request) begin
      waited          = 0;
      apb_rsp_rdata   = '0;
      apb_rsp_slverr  = 0;
      apb_rsp_dropped = 0;
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= apb_req_write;
      apb_paddr   <= apb_req_addr;
      apb_pwdata  <= apb_req_write ? apb_req_wdata : 32'(rng.next());
      apb_pstrb   <= apb_req_write ? apb_req_strb : 4'b0000;
      apb_pprot   <= 3'(rng.below(8));
      @(posedge apb_pclk);
      if (apb_presetn !== 1'b1) begin
        apb_rsp_dropped = 1;
      end else begin
        apb_penable <= 1'b1;
        forever begin
          @(posedge apb_pclk);
          if (apb_presetn !== 1'b1) begin
            apb_rsp_dropped = 1;
            break;
          end
          if ($isunknown(apb_pready)) begin
            model.fail($sformatf("apb_pready is unknown during an access to %h", apb_req_addr));
            break;
          end
          if (apb_pready) begin
            apb_rsp_rdata  = apb_prdata;
            apb_rsp_slverr = apb_pslverr;
            if ($isunknown(apb_pslverr))
              model.fail($sformatf("apb_pslverr is unknown at the end of an access to %h", apb_req_addr));
            break;
          end
          waited++;
          if (waited > 64) begin
            model.fail($sformatf("APB %s of %h gets no apb_pready after 64 cycles",
                                 apb_req_write ? "write" : "read", apb_req_addr));
            break;
          end
        end
      end
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_request  = 0;
    end
  end

  task automatic apb_transfer(input  bit          write,
                              input  logic [11:0] addr,
                              input  logic [31:0] wdata,
                              input  logic [3:0]  strb,
                              output logic [31:0] rdata,
                              output bit          slverr,
                              output bit          dropped);
    apb_req_write = write;
    apb_req_addr  = addr;
    apb_req_wdata = wdata;
    apb_req_strb  = strb;
    apb_request   = 1;
    wait (apb_request == 0);
    rdata   = apb_rsp_rdata;
    slverr  = apb_rsp_slverr;
    dropped = apb_rsp_dropped;
  endtask

  function automatic bit write_error_expected(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged;
    if (!reg_listed(addr) || reg_read_only(addr))
      return 1;
    if (addr == REG_LANE_MAP) begin
      merged = merge_strobes(mirror_lane_map, data, strb);
      return !lane_map_valid(merged[7:0]);
    end
    if (addr == REG_PRESET)
      return data[3:0] >= ND || mirror_dom_active[data[3:0]];
    return 0;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int expect_error = -1);
    logic [31:0] rdata;
    logic [31:0] merged;
    bit          slverr;
    bit          dropped;
    bit          predicted;
    int          d;

    predicted = (expect_error >= 0) ? expect_error[0] : write_error_expected(addr, data, strb);
    if (!predicted) begin
      if (addr == REG_DOM_ACTIVE) begin
        merged = merge_strobes(mirror_dom_active, data, strb);
        model.active_write_started(merged[ND-1:0]);
      end
      if (addr == REG_PRESET)
        model.preset(int'(data[3:0]), int'(data[31:16]));
      if (addr == REG_RETRAIN)
        for (int p = 0; p < PORTS; p++)
          if (data[p])
            model.retrain(p);
      if (addr >= REG_EXPECT && addr < REG_EXPECT + 12'(4 * ND)) begin
        d = int'(addr - REG_EXPECT) / 4;
        merged = merge_strobes(mirror_expect[d], data, strb);
        model.expect_mask[d] = merged[3:0];
      end
    end

    apb_transfer(1'b1, addr, data, strb, rdata, slverr, dropped);
    if (dropped)
      return;
    if (slverr != predicted)
      model.fail($sformatf("APB write of %h to %h (strobes %b) ends with pslverr %0b, %0b expected",
                           data, addr, strb, slverr, predicted));
    if (slverr)
      return;

    if (addr == REG_DOM_ACTIVE) begin
      mirror_dom_active = merge_strobes(mirror_dom_active, data, strb) & ((32'h1 << ND) - 1);
      model.active_write_done(mirror_dom_active[ND-1:0]);
    end
    if (addr == REG_LANE_MAP) begin
      mirror_lane_map = merge_strobes(mirror_lane_map, data, strb) & 32'hFF;
      for (int p = 0; p < PORTS; p++)
        model.lane_of_port[p] = int'(mirror_lane_map[2*p +: 2]);
    end
    if (addr == REG_IRQ_ENABLE)
      mirror_irq_enable = merge_strobes(mirror_irq_enable, data, strb) & IRQ_ALL;
    if (addr >= REG_EXPECT && addr < REG_EXPECT + 12'(4 * ND)) begin
      d = int'(addr - REG_EXPECT) / 4;
      mirror_expect[d] = merge_strobes(mirror_expect[d], data, strb) & 32'hF;
      model.expect_mask[d] = mirror_expect[d][3:0];
    end
    if (addr == REG_RELEASES)
      model.releases = 0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input int expect_error = 0);
    bit slverr;
    bit dropped;
    apb_transfer(1'b0, addr, '0, 4'h0, data, slverr, dropped);
    if (!dropped && slverr != expect_error[0])
      model.fail($sformatf("APB read of %h ends with pslverr %0b, %0b expected", addr, slverr, expect_error[0]));
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      model.fail($sformatf("%s (%h) reads %h, %h expected", what, addr, data, expected));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // A later part of a run starts from a core reset of its own, with the
  // model and the register mirrors cleared
  bit started = 0;

  task automatic start_up();
    if (started) begin
      core_reset_assert();
      core_cycles(30);
      #(period_ns * 0.37);
      core_rst_n = 1'b1;
      core_cycles(100);
      wait_links(4'hF, 3000);
      reg_check(REG_ID, ID_VALUE, "ID");
      return;
    end
    started = 1;
    core_cycles(20);
    #(period_ns * 0.37);
    apb_presetn = 1'b1;
    core_cycles(3);
    #(period_ns * 0.29);
    core_rst_n = 1'b1;
    core_cycles(4);
    checks_on = 1;
    wait_links(4'hF, 3000);
    reg_check(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic set_domain(int d, logic [3:0] ports, int cycle);
    if (mirror_expect[d][3:0] != ports)
      reg_write(expect_addr(d), 32'(ports));
    reg_write(REG_PRESET, {16'(cycle), 12'h0, 4'(d)});
    for (int p = 0; p < PORTS; p++)
      partner[p].preset(d, cycle);
  endtask

  task automatic set_active(logic [ND-1:0] mask);
    reg_write(REG_DOM_ACTIVE, 32'(mask));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      reg_check(count_addr(p, COUNT_RX), model.rx_count[p], $sformatf("COUNT[%0d][0] packets received", p));
      reg_check(count_addr(p, COUNT_TX), model.tx_count[p], $sformatf("COUNT[%0d][1] packets sent", p));
      reg_check(count_addr(p, COUNT_LINK_ERR), link_errors[p], $sformatf("COUNT[%0d][2] link errors", p));
      reg_check(count_addr(p, COUNT_ECC_CORR), model.corrected_count[p], $sformatf("COUNT[%0d][3] corrected errors", p));
      reg_check(count_addr(p, COUNT_UNCORR), model.uncorrectable_count[p], $sformatf("COUNT[%0d][4] uncorrectable errors", p));
      reg_check(count_addr(p, COUNT_SEQ_ERR), model.seq_error_count[p], $sformatf("COUNT[%0d][5] sequence errors", p));
      reg_check(count_addr(p, COUNT_LINK_DN), link_downs[p], $sformatf("COUNT[%0d][6] link-down events", p));
      reg_check(count_addr(p, COUNT_FAB_ERR), model.fab_error_count[p], $sformatf("COUNT[%0d][7] fabric errors", p));
    end
    reg_check(REG_RELEASES, model.releases, "RELEASES");
    reg_check(REG_SEQ_ERR, 32'(model.seq_err), "SEQ_ERR");
    for (int d = 0; d < ND; d++)
      reg_check(cycle_addr(d), model.cycle_next[d], $sformatf("CYCLE[%0d]", d));
  endtask

  task automatic finish_run();
    if (!ending) begin
      ending = 1;
      $display("%0d lone fab_in packets judged for a stall", model.lone_judged);
      if (model.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d mismatches in run %s", model.errors, test_name);
      $finish;
    end
  endtask

  function automatic void feed_partner(int p, int d, int count);
    repeat (count)
      partner[p].queue_packet(d);
  endfunction

  function automatic void feed_lane(int lane, int port, int d, int count);
    repeat (count)
      source[lane].push(port, d);
  endfunction

  function automatic string gbps_text(int packets, longint first, longint last);
    if (packets < 2 || last <= first)
      return "0.0";
    return $sformatf("%0.1f", 448.0 * (packets - 1) / real'(last - first));
  endfunction

  // Reset of the core alone, asserted asynchronously between clock edges
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    model.reset_state();
    reset_mirrors();
    for (int l = 0; l < LANES; l++) begin
      source[l].flush();
      sink[l].flush();
    end
    for (int p = 0; p < PORTS; p++) begin
      partner[p].tolerate = 1;
      for (int d = 0; d < ND; d++)
        partner[p].preset(d, 0);
      partner[p].tx_queue.delete();
    end
  endtask

  task automatic retrain_failed_partners();
    for (int p = 0; p < PORTS; p++)
      if (partner[p].state == LINK_ERROR)
        partner[p].retrain();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    longint start;
    real    lowest;
    real    value;
    string  text;

    start_up();
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 16'hFFE0 + 3 * d);
    set_active('1);

    for (int i = 0; i < 760; i++)
      for (int p = 0; p < PORTS; p++) begin
        partner[p].queue_packet(i % ND);
        source[p].push(p, (i + p) % ND);
      end

    start = now + 400;
    model.window_start = start;
    model.window_end   = start + 2000;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].window_start = start;
      partner[p].window_end   = start + 2000;
    end
    while (now <= start + 2000)
      core_cycles(1);
    for (int p = 0; p < PORTS; p++)
      if (partner[p].tx_queue.size() == 0 || source[p].queue.size() == 0)
        model.fail($sformatf("port %0d ran out of traffic inside the measuring window", p));

    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      text = gbps_text(model.out_in_window[p], model.out_first[p], model.out_last[p]);
      value = text.atoreal();
      $display("port %0d receive  %s Gb/s (%0d packets to fab_out)", p, text, model.out_in_window[p]);
      if (value < lowest)
        lowest = value;
      if (model.out_in_window[p] < 2 || model.out_last[p] - model.out_first[p] > 4 * (model.out_in_window[p] - 1))
        model.fail($sformatf("port %0d receive direction below full rate: %0d packets in %0d cycles",
                             p, model.out_in_window[p], model.out_last[p] - model.out_first[p]));
      text = gbps_text(partner[p].rx_in_window, partner[p].rx_first, partner[p].rx_last);
      value = text.atoreal();
      if (partner[p].rx_in_window < 2 || partner[p].rx_last - partner[p].rx_first > 4 * (partner[p].rx_in_window - 1))
        model.fail($sformatf("port %0d transmit direction below full rate: %0d packets in %0d cycles",
                             p, partner[p].rx_in_window, partner[p].rx_last - partner[p].rx_first));
      $display("port %0d transmit %s Gb/s (%0d packets from phy%0d_tx_data)", p, text, partner[p].rx_in_window, p);
      if (value < lowest)
        lowest = value;
    end
    $display("FIGURE port_gbps %0.1f", lowest);

    for (int p = 0; p < PORTS; p++) begin
      partner[p].tx_queue.delete();
      source[p].trim();
    end
    wait_quiet(3000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  task automatic run_latency();
    logic [3:0] masks [8] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b1111, 4'b0101};
    int         enable_figure;
    int         credit_figure;
    int         released;

    partner[1].skew = '{0, 1, 2, 3};
    partner[2].skew = '{3, 0, 2, 1};
    partner[3].skew = '{2, 2, 2, 2};
    start_up();
    for (int d = 0; d < ND; d++)
      set_domain(d, masks[d % 8], 100 * d);
    set_active('1);
    wait_quiet(200);

    // Uncontended, no reverse traffic: at most 8 and 3 cycles
    model.measure_latency      = 1;
    model.credit_latency_limit = 3;
    for (int round = 0; round < 2; round++)
      for (int d = 0; d < ND; d++) begin
        released = model.releases;
        for (int p = 0; p < PORTS; p++)
          if (masks[d % 8][p])
            partner[p].queue_packet(d);
        wait_quiet(300);
        if (model.releases != released + 1)
          model.fail($sformatf("domain %0d: %0d releases seen, one expected", d, model.releases - released));
        core_cycles(8);
      end
    enable_figure = model.enable_latency_max;
    credit_figure = model.credit_latency_max;
    $display("FIGURE enable_latency_cycles %0d", enable_figure);
    $display("FIGURE credit_latency_cycles %0d", credit_figure);
    if (enable_figure > 8)
      model.fail($sformatf("enable latency %0d cycles, 8 specified (limit 13)", enable_figure));
    if (enable_figure == 0 || credit_figure == 0)
      model.fail("no latency was measured");

    // Credits while a packet is leaving, at most 6 cycles
    model.enable_latency_max   = 0;
    model.credit_latency_max   = 0;
    model.credit_latency_limit = 6;
    for (int p = 0; p < PORTS; p++) begin
      feed_lane(p, p, ND - 1, 10);
      core_cycles(12);
      partner[p].queue_packet(p);
      wait_quiet(400);
    end
    $display("with the transmitter busy: enable latency %0d, credit latency %0d cycles",
             model.enable_latency_max, model.credit_latency_max);
    model.measure_latency = 0;

    // One-way traffic in each direction, beyond the slots of one domain
    feed_partner(0, 0, 40);
    feed_lane(1, 1, 1, 40);
    wait_quiet(1500);
    if (partner[0].credit_flits_seen < 4)
      model.fail($sformatf("partner 0 saw %0d credit flits during one-way traffic", partner[0].credit_flits_seen));
    if (partner[1].credit_flits_sent < 4)
      model.fail($sformatf("partner 1 sent %0d credit flits during one-way traffic", partner[1].credit_flits_sent));
    check_counters();
  endtask

  // ==========================================================================
  // Run: fabout_stall
  // ==========================================================================
  task automatic run_fabout_stall();
    int released_before;
    int releases_of_zero;

    start_up();
    set_domain(0, 4'b0001, 7);
    set_domain(1, 4'b0011, 300);
    set_domain(2, 4'b1111, 16'hFFFC);
    set_active(3'b111);

    // Port 0 lane held: one release of domain 0, then nothing until delivery.
    // Port 1's lane is held from idle too, so its first beats of domain 1
    // must stand valid while ready stays low.
    sink[0].held_low = 1;
    sink[1].held_low = 1;
    released_before = model.release_log.size();
    feed_partner(0, 0, 24);
    feed_partner(0, 1, 6);
    feed_partner(1, 1, 6);
    for (int p = 0; p < PORTS; p++)
      feed_partner(p, 2, 4);
    core_cycles(90);
    releases_of_zero = 0;
    for (int i = released_before; i < model.release_log.size(); i++)
      if (model.release_log[i] == 0)
        releases_of_zero++;
    if (releases_of_zero != 1)
      model.fail($sformatf("domain 0 released %0d times while fab_out_ready[0] was low, once expected", releases_of_zero));
    if (partner[0].credit[0] > 1)
      model.fail($sformatf("partner 0 holds %0d credits of domain 0 while the port should hold %0d cycles",
                           partner[0].credit[0], SPD));
    $display("port 0 held %0d cycles of domain 0 with the lane stalled", model.held[0][0].size());

    // Lane released, then random back pressure with traffic both ways. The
    // fabric also pauses inside its packets, which it should avoid but may do.
    sink[0].held_low = 0;
    sink[1].held_low = 0;
    for (int l = 0; l < LANES; l++) begin
      sink[l].ready_percent       = 55;
      source[l].gap_percent       = 30;
      source[l].inner_gap_percent = 20;
      feed_lane(l, l, l, 12);
    end
    for (int p = 0; p < PORTS; p++)
      feed_partner(p, 2, 6);
    wait_quiet(4000);
    for (int l = 0; l < LANES; l++)
      sink[l].ready_percent = 100;
    check_counters();
  endtask

  // ==========================================================================
  // Run: fabout_resume
  // ==========================================================================
  // Each lane stops with beats 2 and 3 of a domain 0 release in its output
  // buffer and its port's input buffer empty. Domain 1 is released into the
  // stopped lanes, and once ready rises the model's valid check requires all
  // eight beats at consecutive edges.
  task automatic fabout_resume_round(logic [7:0] map, int cycle);
    int released_before;
    int waited;
    bit stopped;
    bit released;

    set_active('0);
    reg_write(REG_LANE_MAP, 32'(map));
    set_domain(0, 4'hF, cycle);
    set_domain(1, 4'hF, cycle + 30);
    set_active(ND'(2'b11));

    // Beats 0 and 1 move, ready falls after beat 1
    for (int l = 0; l < LANES; l++)
      sink[l].hold_after_index = 1;
    for (int p = 0; p < PORTS; p++)
      partner[p].queue_packet(0);
    waited  = 0;
    stopped = 0;
    while (!stopped && waited < 300) begin
      core_cycles(1);
      waited++;
      stopped = 1;
      for (int l = 0; l < LANES; l++)
        stopped = stopped & sink[l].held_low;
    end
    if (!stopped)
      model.fail("fab_out lanes did not all move beat 1 of domain 0 within 300 cycles");

    // Domain 1 released behind the stopped lanes
    released_before = model.release_log.size();
    for (int p = 0; p < PORTS; p++)
      partner[p].queue_packet(1);
    waited   = 0;
    released = 0;
    while (!released && waited < 300) begin
      core_cycles(1);
      waited++;
      for (int i = released_before; i < model.release_log.size(); i++)
        if (model.release_log[i] == 1)
          released = 1;
    end
    if (!released)
      model.fail("domain 1 was not released within 300 cycles while fab_out was stopped");
    core_cycles(12);

    for (int l = 0; l < LANES; l++)
      if (!sink[l].stalled || sink[l].stalled_beat[119:118] != 2'd2 || sink[l].stalled_beat[115:112] != 4'd0)
        model.fail($sformatf("fab_out lane %0d should wait with beat 2 of domain 0, shows valid %0b %s",
                             l, sink[l].stalled, beat_text(sink[l].stalled_beat)));
    for (int l = 0; l < LANES; l++)
      sink[l].held_low = 0;
    wait_quiet(400);
  endtask

  task automatic run_fabout_resume();
    start_up();
    fabout_resume_round(LANE_MAP_RESET[7:0], 40);
    fabout_resume_round(8'h93, 140);
    check_counters();
  endtask

  // ==========================================================================
  // Run: credit
  // ==========================================================================
  task automatic run_credit();
    int stalled_lane;
    int expected_stamp;
    int c_before;
    logic [31:0] cycle_reg;

    start_up();
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 100 * d + 50);
    set_active('1);

    // Four lanes into each port in turn: whole packets in round robin from lane 0
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++)
        feed_lane(l, p, l, 6);
      wait_quiet(1000);
      if (model.tx_lane_log[p].size() != 24)
        model.fail($sformatf("port %0d sent %0d packets, 24 expected", p, model.tx_lane_log[p].size()));
      for (int i = 0; i < model.tx_lane_log[p].size(); i++)
        if (model.tx_lane_log[p][i] != i % 4) begin
          model.fail($sformatf("port %0d packet %0d came from lane %0d, round robin gives lane %0d",
                               p, i, model.tx_lane_log[p][i], i % 4));
          break;
        end
    end

    // One credit of domain 0 left at port 0
    partner[0].hold[0] = 1;
    feed_lane(0, 0, 0, SPD - 1);
    wait_quiet(600);
    if (partner[0].occupied(0) != SPD - 1)
      model.fail($sformatf("partner 0 holds %0d packets of domain 0, %0d expected", partner[0].occupied(0), SPD - 1));

    // Two packets of domain 0 for that credit, other domains beside them
    feed_lane(0, 0, 0, 1);
    feed_lane(0, 0, 1, 1);
    feed_lane(1, 0, 0, 1);
    feed_lane(2, 0, 2, 6);
    feed_lane(3, 1, 3, 6);
    core_cycles(120);
    if (partner[0].occupied(0) != SPD)
      model.fail($sformatf("partner 0 holds %0d packets of domain 0, %0d expected", partner[0].occupied(0), SPD));
    stalled_lane = -1;
    for (int l = 0; l < 2; l++)
      if (source[l].valid && source[l].stalled_since >= 0 && source[l].queue[0].dom == 0)
        stalled_lane = l;
    if (stalled_lane < 0)
      model.fail("neither lane 0 nor lane 1 waits with the second packet of domain 0");
    else if (now - source[stalled_lane].stalled_since < 100)
      model.fail($sformatf("lane %0d has waited only %0d cycles", stalled_lane, now - source[stalled_lane].stalled_since));
    if (source[2].queue.size() != 0 || source[3].queue.size() != 0)
      model.fail($sformatf("lanes 2 and 3 still hold %0d and %0d packets behind a stalled lane",
                           source[2].queue.size(), source[3].queue.size()));
    $display("lane %0d waits for a credit of domain 0 since cycle %0d", stalled_lane, source[stalled_lane < 0 ? 0 : stalled_lane].stalled_since);

    // Receive releases of domain 0 move on while its transmit credit is out
    for (int p = 0; p < PORTS; p++)
      feed_partner(p, 0, 11);
    feed_lane(3, 1, 0, 3);
    c_before = model.cycle_next[0];
    core_cycles(160);
    reg_read(cycle_addr(0), cycle_reg);
    expected_stamp = model.tx_stamp[0][0];
    $display("CYCLE[0] is %0d, next transmit stamp of domain 0 on port 0 is %0d", cycle_reg, expected_stamp);
    if (cycle_reg == expected_stamp || cycle_reg != c_before + 11)
      model.fail($sformatf("CYCLE[0] reads %0d, expected %0d and different from the stamp %0d", cycle_reg, c_before + 11, expected_stamp));

    // Credit arrives: the waiting packet leaves with its own stamp
    partner[0].hold[0] = 0;
    wait_quiet(1500);
    if (partner[0].rx_expect[0] != (expected_stamp + 1) % 65536)
      model.fail($sformatf("last stamp of domain 0 at partner 0 is %0d, %0d expected", partner[0].rx_expect[0] - 1, expected_stamp));

    discard_full_domain(1, ND - 1, 6000);
    for (int p = 0; p < PORTS; p++)
      returns_while_sending(p);
    credit_stalls();
    check_counters();
  endtask

  // Every lane meets every port with one packet more than the partner has
  // slots for. The partner holds its slots, so SPD packets leave and the last
  // one waits on its lane until the slots are freed.
  task automatic credit_stalls();
    int port_of [LANES];
    int domain_of [LANES];

    for (int shift = 0; shift < PORTS; shift++) begin
      for (int l = 0; l < LANES; l++) begin
        port_of[l]   = (l + shift) % PORTS;
        domain_of[l] = (l + port_of[l] + 2) % ND;
        partner[port_of[l]].hold[domain_of[l]] = 1;
        feed_lane(l, port_of[l], domain_of[l], SPD + 1);
      end
      core_cycles(4 * SPD + 80);

      for (int l = 0; l < LANES; l++) begin
        if (partner[port_of[l]].occupied(domain_of[l]) != SPD)
          model.fail($sformatf("partner %0d holds %0d packets of domain %0d from lane %0d, %0d expected",
                               port_of[l], partner[port_of[l]].occupied(domain_of[l]), domain_of[l], l, SPD));
        if (source[l].queue.size() != 1 || !source[l].valid)
          model.fail($sformatf("lane %0d holds %0d packets, its last one should wait for a credit",
                               l, source[l].queue.size()));
      end

      for (int l = 0; l < LANES; l++)
        partner[port_of[l]].hold[domain_of[l]] = 0;
      wait_quiet(1500);
    end
  endtask

  // A preset that discards every slot of a domain at once
  task automatic discard_full_domain(int p, int d, int cycle);
    logic [ND-1:0] others;
    int            logged;
    int            count;
    others = mirror_dom_active[ND-1:0] & ~(ND'(1) << d);
    set_active(others);
    feed_partner(p, d, SPD);
    wait_quiet(800);
    if (model.held[p][d].size() != SPD)
      model.fail($sformatf("port %0d holds %0d cycles of domain %0d, %0d expected", p, model.held[p][d].size(), d, SPD));
    logged = partner[p].credit_log[d].size();
    count  = partner[p].last_count[d];
    set_domain(d, 4'hF, cycle);
    set_active(others | (ND'(1) << d));
    wait_quiet(800);

    // A discard of 16 reads as no change modulo 16, so it comes as 15 and 1
    if (SPD == 16) begin
      if (partner[p].credit_log[d].size() != logged + 2)
        model.fail($sformatf("port %0d returned the discard of 16 slots of domain %0d in %0d returns, 2 expected",
                             p, d, partner[p].credit_log[d].size() - logged));
      else if (partner[p].credit_log[d][logged] != (count + 15) % 16 || partner[p].credit_log[d][logged + 1] != count)
        model.fail($sformatf("port %0d returned counts %0d and %0d after a discard of 16 from count %0d, %0d and %0d expected",
                             p, partner[p].credit_log[d][logged], partner[p].credit_log[d][logged + 1], count, (count + 15) % 16, count));
    end
  endtask

  // Port p sends back to back while it frees slots of four domains, so that
  // its credit returns wait in the queue and are updated there. Domains 0, 2
  // and ND-1 are released from ports p and q, and domain 1 is dropped after a
  // sequence error. Only the last update of a domain shows at the partner, so
  // the rounds end the drops one packet apart and release up to three
  // cycles fewer than SPD of each domain, which moves every final count.
  task automatic returns_while_sending(int p);
    int            released [3];
    int            count [3];
    int            q;
    int            base;
    logic [3:0]    pair;
    logic [ND-1:0] four;
    logic [ND-1:0] others;

    released = '{0, 2, ND - 1};
    q        = (p + 1) % PORTS;
    base     = 7000 + 100 * p;
    pair     = 4'((1 << p) | (1 << q));
    four     = ND'(7) | (ND'(1) << (ND - 1));
    others   = mirror_dom_active[ND-1:0] & ~four;
    set_active(others);
    foreach (released[k])
      set_domain(released[k], pair, base);
    set_active(others | four);
    partner[p].tx_cycle[1] = (partner[p].tx_cycle[1] + 1) & 16'hFFFF;

    for (int extra = -4; extra <= 4; extra++) begin
      foreach (released[k]) begin
        count[k] = SPD - (extra + 4 + k) % 4;
        feed_partner(p, released[k], count[k]);
      end
      wait_quiet(1000);
      feed_partner(p, 1, 3 * SPD + extra);
      for (int i = 0; i < SPD; i++)
        foreach (released[k])
          if (i < count[k])
            feed_partner(q, released[k], 1);
      feed_lane(p, p, 0, 3 * SPD + 16);
      wait_quiet(1000);
    end
    reg_check(REG_SEQ_ERR, 32'h2, $sformatf("SEQ_ERR after a skipped cycle of domain 1 at port %0d", p));

    set_active(others);
    foreach (released[k])
      set_domain(released[k], 4'hF, base + 50);
    set_domain(1, 4'hF, base + 60);
    set_active(others | four);
  endtask

  // ==========================================================================
  // Run: link_error
  // ==========================================================================
  task automatic expect_link_errors(logic [3:0] ports, string what);
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        link_errors[p]++;
    reg_read(REG_STATUS, data);
    if (data[7:4] != ports)
      model.fail($sformatf("%s: STATUS link error bits %b, %b expected", what, data[7:4], ports));
    if ((data[3:0] & ports) != 4'b0)
      model.fail($sformatf("%s: STATUS shows ports %b up while they are in Error", what, data[3:0] & ports));
    reg_read(REG_IRQ_STATUS, data);
    if (data[3:0] != ports)
      model.fail($sformatf("%s: IRQ_STATUS LINK_ERR bits %b, %b expected", what, data[3:0], ports));
    wait_irq(1'b1, 4);
    for (int p = 0; p < PORTS; p++)
      reg_check(count_addr(p, COUNT_LINK_ERR), link_errors[p], $sformatf("%s: COUNT[%0d][2]", what, p));
    reg_write(REG_IRQ_STATUS, 32'(ports));
    reg_read(REG_IRQ_STATUS, data);
    if (data[3:0] != 4'b0)
      model.fail($sformatf("%s: IRQ_STATUS LINK_ERR bits %b after clearing", what, data[3:0]));
  endtask

  task automatic retrain_all();
    reg_write(REG_RETRAIN, 32'hF);
    core_cycles(20);
    wait_links(4'hF, 2000);
    reg_check(REG_STATUS, 32'h0F, "STATUS after retraining");
  endtask

  task automatic restart_domain(int d, int cycle);
    set_active(mirror_dom_active[ND-1:0] & ~(ND'(1) << d));
    set_domain(d, mirror_expect[d][3:0], cycle);
    set_active(mirror_dom_active[ND-1:0] | (ND'(1) << d));
  endtask

  // Domain 1 comes from port 0 alone and its corrupted header names domain 2,
  // whose cycle 40 waits at port 0 for port 1.
  task automatic run_link_error();
    logic [31:0] data;

    // Partners that align at once meet the CTU in Ack at every retrain
    partner[0].skew = '{1, 0, 0, 2};
    partner[1].skew = '{0, 3, 1, 0};
    partner[2].skew = '{2, 2, 0, 0};
    partner[3].skew = '{0, 1, 2, 3};
    for (int p = 0; p < PORTS; p++)
      partner[p].align_delay = 0;
    start_up();
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    set_domain(0, 4'b0010, 0);
    set_domain(1, 4'b0001, 0);
    set_domain(2, 4'b0011, 40);
    set_domain(3, 4'b1100, 0);
    set_active(4'b1111);

    feed_partner(0, 1, 2);
    feed_partner(0, 2, 1);
    feed_partner(1, 0, 2);
    feed_partner(2, 3, 2);
    feed_partner(3, 3, 2);
    for (int p = 0; p < PORTS; p++)
      feed_lane(p, p, 0, 2);
    wait_quiet(800);

    // Round 1: header CRC, credit flit CRC, flit type 5, lock loss
    partner[0].inject      = INJECT_HEADER_DOMAIN;
    partner[0].inject_arg  = 1;
    partner[0].inject_mask = 4'b0011;
    partner[1].inject      = INJECT_CREDIT_CRC;
    feed_lane(1, 1, 0, 2);
    partner[2].inject      = INJECT_FLIT_TYPE;
    partner[2].inject_arg  = 5;
    partner[3].inject      = INJECT_LOCK_DROP;
    partner[3].inject_arg  = 2;
    core_cycles(100);
    expect_link_errors(4'hF, "first errors");
    wait_irq(1'b0, 6);

    // The port in Error drops what it receives and still transmits
    feed_partner(0, 1, 1);
    feed_lane(0, 0, 0, 3);
    wait_quiet(800);

    // Cycle 40 of domain 2 at port 0 is intact: release it from port 0 alone
    set_active(4'b1011);
    reg_write(expect_addr(2), 32'h1);
    set_active(4'b1111);
    wait_quiet(300);
    if (model.cycle_next[2] != 41)
      model.fail($sformatf("domain 2 reached cycle %0d, 41 expected", model.cycle_next[2]));
    retrain_all();

    // The lost cycle of domain 1 gives a sequence error, then a restart
    feed_partner(0, 1, 1);
    core_cycles(60);
    reg_read(REG_SEQ_ERR, data);
    if (data[ND-1:0] != ND'(2))
      model.fail($sformatf("SEQ_ERR reads %h after a missing cycle of domain 1", data));
    reg_read(REG_IRQ_STATUS, data);
    if (!data[IRQ_SEQ_ERR])
      model.fail("IRQ_STATUS SEQ_ERR bit clear after a sequence error");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_SEQ_ERR);
    restart_domain(1, 500);
    reg_check(REG_SEQ_ERR, 0, "SEQ_ERR after the preset");
    feed_partner(0, 1, 3);
    wait_quiet(800);

    // Round 2: idle that looks like a header, idle with a bit set, domain out of range, no free slot
    set_active(4'b0111);
    feed_partner(3, 3, SPD);
    wait_quiet(800);
    partner[0].inject     = INJECT_IDLE_HEADER;
    partner[1].inject     = INJECT_IDLE_BIT;
    partner[1].inject_arg = 77;
    if (ND < 16) begin
      partner[2].inject     = INJECT_DOMAIN_RANGE;
      partner[2].inject_arg = ND;
    end
    partner[3].inject     = INJECT_OVERRUN;
    partner[3].inject_arg = 3;
    core_cycles(100);
    expect_link_errors(ND < 16 ? 4'hF : 4'hB, "second errors");
    retrain_all();

    // Round 3: whole packets with a good CRC and a header of type 3, 4, 6 or 7
    partner[0].inject     = INJECT_FLIT_TYPE;
    partner[0].inject_arg = 3;
    partner[1].inject     = INJECT_FLIT_TYPE;
    partner[1].inject_arg = 7;
    partner[2].inject     = INJECT_FLIT_TYPE;
    partner[2].inject_arg = 6;
    partner[3].inject     = INJECT_FLIT_TYPE;
    partner[3].inject_arg = 4;
    core_cycles(100);
    expect_link_errors(4'hF, "third errors");
    retrain_all();

    // Round 4: training that must not be accepted
    partner[0].train_mode = TRAIN_THREE_LANES;
    partner[1].train_mode = TRAIN_MIXED_ACK;
    partner[2].train_mode = TRAIN_SKIP_SEQ;
    partner[3].train_mode = TRAIN_SINGLE;
    reg_write(REG_RETRAIN, 32'hF);
    core_cycles(200);
    reg_read(REG_STATUS, data);
    if (data[3:0] != 4'b0)
      model.fail($sformatf("STATUS shows links up (%b) with malformed training", data[3:0]));
    for (int p = 0; p < PORTS; p++)
      if (partner[p].last_ctu_ack)
        model.fail($sformatf("port %0d acknowledges malformed training of kind %s", p, partner[p].train_mode.name()));
    for (int p = 0; p < PORTS; p++)
      partner[p].train_mode = TRAIN_GOOD;
    wait_links(4'hF, 2000);

    // Every domain restarted on every port
    set_active('0);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 1000 + d);
    set_active('1);
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < ND; d++)
        feed_partner(p, d, 2);
      feed_lane(p, (p + 1) % 4, p, 4);
    end
    wait_quiet(2000);

    // Alignment words inside packets are data once the link is up
    for (int p = 0; p < PORTS; p++) begin
      partner[p].queue_signals(0, alignment_lookalike(p));
      feed_partner(p, 1, 2);
    end
    wait_quiet(800);

    // Round 5: credit returns with a good CRC above the slot count. Port 0
    // gets one more than SPD, port 1 three with two slots out, port 2
    // fifteen. Port 3 takes a return back to SPD exactly.
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    partner[1].hold[2] = 1;
    partner[3].hold[3] = 1;
    feed_lane(1, 1, 2, 2);
    feed_lane(3, 3, 3, 3);
    wait_quiet(400);
    partner[0].inject      = INJECT_CREDIT_OVER;
    partner[0].inject_arg  = 1;
    partner[0].inject_mask = 4'd1;
    partner[1].inject      = INJECT_CREDIT_OVER;
    partner[1].inject_arg  = 2;
    partner[1].inject_mask = 4'd3;
    partner[2].inject      = INJECT_CREDIT_OVER;
    partner[2].inject_arg  = 0;
    partner[2].inject_mask = 4'd15;
    partner[3].hold[3]     = 0;
    core_cycles(100);
    expect_link_errors(4'b0111, "credit returns above the slot count");
    partner[1].hold[2] = 0;
    retrain_all();
    for (int p = 0; p < PORTS; p++) begin
      feed_lane(p, p, 1, SPD);
      feed_partner(p, 1, 2);
    end
    wait_quiet(1500);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    check_counters();
  endtask

  // The seq = 0 training word on every lane, in flit 2 on the lanes of least
  // skew and in flit 1 on the others. Taken for alignment words, they would
  // give other lane delays than the training did.
  function automatic signals_t alignment_lookalike(int p);
    signals_t sig;
    int       least;
    bit       even;

    sig   = rng.signals();
    least = partner[p].skew[0];
    even  = 1;
    for (int l = 1; l < LANES; l++) begin
      if (partner[p].skew[l] != least)
        even = 0;
      if (partner[p].skew[l] < least)
        least = partner[p].skew[l];
    end
    for (int l = 0; l < LANES; l++)
      if (even ? l == 0 : partner[p].skew[l] == least)
        sig[224 + 32 * l +: 32] = training_word(1'b0, 0);
      else
        sig[96 + 32 * l +: 32] = training_word(1'b0, 0);
    return sig;
  endfunction

  // ==========================================================================
  // Run: partner_reset
  // ==========================================================================
  task automatic run_partner_reset();
    logic [31:0] data;
    int          released;

    partner[1].skew = '{3, 1, 0, 2};
    start_up();
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    set_domain(0, 4'b0001, 0);
    set_domain(1, 4'b0010, 0);
    set_domain(2, 4'b0011, 1000);
    set_active(3'b111);

    // Port 1 holds old cycles of domain 2, port 0 none
    feed_partner(0, 0, 4);
    feed_partner(1, 1, 4);
    feed_partner(1, 2, 3);
    feed_lane(0, 0, 3, 4);
    feed_lane(1, 1, 3, 4);
    wait_quiet(800);
    if (model.held[1][2].size() != 3)
      model.fail($sformatf("port 1 should hold 3 cycles of domain 2, the model has %0d", model.held[1][2].size()));

    // Partner 0 retrains: training after data. Lane 2 of port 0 loses its
    // lock for three cycles while the port is in Ack and the partner is still
    // in Down, so the port must align its lanes again before it can go up.
    partner[0].retrain();
    link_downs[0]++;
    for (int waited = 0; waited < 200; waited++) begin
      if (partner[0].state == LINK_DOWN && partner[0].rx_train_count >= 2)
        break;
      core_cycles(1);
    end
    if (partner[0].state != LINK_DOWN || partner[0].rx_train_count < 2)
      model.fail("port 0 sends no training while partner 0 retrains");
    partner[0].lock_drop_lane = 2;
    partner[0].lock_drop_left = 3;
    core_cycles(30);
    wait_links(4'b0001, 1500);
    reg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_LINK_DOWN + 0] !== 1'b1 || data[IRQ_LINK_DOWN + 3 -: 3] !== 3'b0)
      model.fail($sformatf("IRQ_STATUS %h after partner 0 retrained, LINK_DOWN of port 0 alone expected", data));
    wait_irq(1'b1, 4);
    reg_check(count_addr(0, COUNT_LINK_DN), 1, "COUNT[0][6] after partner 0 retrained");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    wait_irq(1'b0, 6);

    // Preset on every device: old cycles of port 1 go, their credits come back
    set_active(3'b011);
    set_domain(2, 4'b0011, 2000);
    set_active(3'b111);
    core_cycles(60);
    if (partner[1].credit[2] != SPD)
      model.fail($sformatf("partner 1 holds %0d credits of domain 2 after the preset, %0d expected", partner[1].credit[2], SPD));

    // New cycle from partner 0 alone must not release
    released = model.releases;
    feed_partner(0, 2, 1);
    core_cycles(100);
    if (model.releases != released)
      model.fail("domain 2 released with a new cycle from port 0 alone");
    reg_check(cycle_addr(2), 2000, "CYCLE[2] with one port holding the new cycle");
    feed_partner(1, 2, 6);
    feed_partner(0, 2, 5);
    wait_quiet(800);
    if (model.cycle_next[2] != 2006)
      model.fail($sformatf("domain 2 reached cycle %0d, 2006 expected", model.cycle_next[2]));

    // Skipped cycles of domain 2 from port 1 and of domain 0 from port 0:
    // sequence errors, nothing released
    partner[1].tx_cycle[2] = 2007;
    partner[0].tx_cycle[0] = (partner[0].tx_cycle[0] + 1) & 16'hFFFF;
    feed_partner(1, 2, 1);
    feed_partner(0, 2, 1);
    feed_partner(0, 0, 1);
    core_cycles(80);
    reg_check(REG_SEQ_ERR, 32'h5, "SEQ_ERR after skipped cycles");
    reg_read(REG_IRQ_STATUS, data);
    if (!data[IRQ_SEQ_ERR])
      model.fail("IRQ_STATUS SEQ_ERR bit clear after a sequence error");
    restart_domain(2, 3000);
    restart_domain(0, 3100);
    reg_check(REG_SEQ_ERR, 0, "SEQ_ERR after the preset");
    feed_partner(0, 2, 3);
    feed_partner(1, 2, 3);
    feed_partner(0, 0, 3);
    feed_partner(1, 1, 3);
    wait_quiet(800);
    returns_after_burst();
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    check_counters();
  endtask

  // Port 0 sends a short burst while it frees slots of domains 0 and 1 and
  // drops packets of domain 2, so that several returns still wait when the
  // burst ends and leave together in one credit flit. The partner has few
  // packets of domains 0 and 1 out, and the rounds move both the burst's end
  // and the counts of the returns.
  task automatic returns_after_burst();
    int first;
    int second;

    set_active('0);
    set_domain(0, 4'b0011, 9000);
    set_domain(1, 4'b0011, 9100);
    set_domain(2, 4'b0001, 9200);
    set_active(3'b111);

    for (int round = 0; round < 8; round++) begin
      first  = 1 + round % 3;
      second = 1 + (round + 1) % 3;
      feed_partner(0, 0, first);
      feed_partner(0, 1, second);
      wait_quiet(400);

      partner[0].tx_cycle[2] = (partner[0].tx_cycle[2] + 1) & 16'hFFFF;
      feed_lane(0, 0, 3, 3 + round % 4);
      feed_partner(0, 2, 6);
      feed_partner(1, 0, first);
      feed_partner(1, 1, second);
      wait_quiet(800);
      restart_domain(2, 9300 + 100 * round);
    end
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  task automatic core_reset_traffic(int packets);
    for (int i = 0; i < packets; i++)
      for (int p = 0; p < PORTS; p++) begin
        partner[p].queue_packet(i % ND);
        source[p].push(p, i % (ND - 1));
      end
  endtask

  // An access waits for the core when the reset falls
  task automatic core_reset_during_access(bit write);
    logic [31:0] data;
    bit          slverr;
    bit          dropped;
    fork
      apb_transfer(write, write ? expect_addr(1) : REG_ID, 32'h3, 4'hF, data, slverr, dropped);
      begin
        @(posedge apb_penable);
        #0.3;
        core_reset_assert();
      end
    join
    if (slverr !== 1'b1)
      model.fail($sformatf("APB %s waiting for the core when core_rst_n fell ends with pslverr %b, 1 expected",
                           write ? "write" : "read", slverr));
    apb_transfer(1'b0, REG_DOM_ACTIVE, '0, 4'h0, data, slverr, dropped);
    if (slverr !== 1'b1)
      model.fail("APB read during the core reset ends without pslverr");
    apb_transfer(1'b1, REG_DOM_ACTIVE, 32'hFF, 4'hF, data, slverr, dropped);
    if (slverr !== 1'b1)
      model.fail("APB write during the core reset ends without pslverr");
  endtask

  // The reset ends; the fabric and APB act in the first cycle after it
  task automatic core_reset_release();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] last_ok;
    bit          slverr;
    bit          dropped;
    bit          written;

    core_cycles(60);
    @(posedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 1'b1;
    source[0].push(0, ND - 1);
    partner[0].hold[ND - 1] = 1;
    apb_transfer(1'b1, expect_addr(2), 32'h1, 4'hF, data, slverr, dropped);
    if (slverr !== 1'b1)
      model.fail("APB write in the first cycle after the core reset ends without pslverr");

    // Writes are retried until one is taken; reads show exactly the taken one
    last_ok = 32'hF;
    written = 0;
    for (int attempt = 0; attempt < 8 && !written; attempt++) begin
      value = 32'(2 + attempt);
      apb_transfer(1'b1, expect_addr(2), value, 4'hF, data, slverr, dropped);
      if (!slverr) begin
        last_ok = value;
        written = 1;
      end
      for (int tries = 0; tries < 8; tries++) begin
        apb_transfer(1'b0, expect_addr(2), '0, 4'h0, data, slverr, dropped);
        if (!slverr)
          break;
      end
      if (slverr)
        model.fail("reads of EXPECT[2] keep ending with pslverr after the core reset");
      else if (data !== last_ok)
        model.fail($sformatf("EXPECT[2] reads %h after the core reset, %h expected", data, last_ok));
    end
    if (!written)
      model.fail("no APB write is taken after the core reset");
    mirror_expect[2]     = last_ok;
    model.expect_mask[2] = last_ok[3:0];

    core_cycles(40);
    retrain_failed_partners();
    wait_links(4'hF, 2000);
    for (int p = 0; p < PORTS; p++)
      partner[p].tolerate = 0;
    reg_write(expect_addr(2), 32'hF);
  endtask

  task automatic run_core_reset();
    start_up();
    for (int d = 0; d < ND - 1; d++)
      set_domain(d, 4'hF, 10 * d);
    set_active('1);

    // Reset during an APB write in mid-traffic
    core_reset_traffic(200);
    core_cycles(300);
    core_reset_during_access(1'b1);
    core_reset_release();

    // The packet from the first cycle took a credit: SPD in all, the last one waits
    feed_lane(1, 0, ND - 1, SPD);
    core_cycles(150);
    if (partner[0].occupied(ND - 1) != SPD)
      model.fail($sformatf("partner 0 holds %0d packets of domain %0d, %0d expected", partner[0].occupied(ND - 1), ND - 1, SPD));
    if (source[1].queue.size() != 1)
      model.fail($sformatf("lane 1 holds %0d packets, one must wait for a credit", source[1].queue.size()));
    partner[0].hold[ND - 1] = 0;
    wait_quiet(800);

    // Traffic after presets on both sides, then a reset during an APB read
    for (int d = 0; d < ND - 1; d++)
      set_domain(d, 4'hF, 500 + d);
    set_active('1);
    core_reset_traffic(120);
    core_cycles(250);
    core_reset_during_access(1'b0);
    core_reset_release();
    feed_lane(1, 0, ND - 1, SPD);
    core_cycles(150);
    partner[0].hold[ND - 1] = 0;
    wait_quiet(800);

    for (int d = 0; d < ND - 1; d++)
      set_domain(d, 4'hF, 900 + d);
    set_active('1);
    core_reset_traffic(30);
    wait_quiet(2000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================
  task automatic run_apb_reset();
    logic [31:0] data;
    bit          slverr;
    bit          dropped;
    int          released;
    int          rx_before;

    start_up();
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    partner[3].retrain();
    link_downs[3]++;
    core_cycles(30);
    wait_links(4'hF, 1500);
    wait_irq(1'b1, 6);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 77 * d);
    set_active('1);

    for (int i = 0; i < 260; i++)
      for (int p = 0; p < PORTS; p++) begin
        partner[p].queue_packet(i % ND);
        source[p].push((p + 1) % 4, i % ND);
      end
    core_cycles(200);

    // Reset during an APB read
    released  = model.releases;
    rx_before = partner[0].rx_packets;
    fork
      apb_transfer(1'b0, cycle_addr(0), '0, 4'h0, data, slverr, dropped);
      begin
        @(posedge apb_penable);
        #0.3;
        apb_presetn = 1'b0;
      end
    join
    if (!dropped)
      model.fail("the APB access survived the APB reset");
    pclk_cycles(2);
    for (int i = 0; i < 5; i++) begin
      if (irq !== 1'b0)
        model.fail($sformatf("irq is %b during the APB reset", irq));
      pclk_cycles(1);
    end
    #4.1;
    apb_presetn = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID in the first access after the APB reset");
    if (model.releases == released || partner[0].rx_packets == rx_before)
      model.fail("traffic stopped during the APB reset");

    reg_check(REG_DOM_ACTIVE, 32'(mirror_dom_active), "DOM_ACTIVE after the APB reset");
    reg_check(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE after the APB reset");
    reg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_LINK_DOWN + 3] !== 1'b1)
      model.fail($sformatf("IRQ_STATUS %h lost the LINK_DOWN bit of port 3 in the APB reset", data));
    wait_irq(1'b1, 6);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    wait_irq(1'b0, 6);
    wait_quiet(3000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  // Signals that put the upset key into entry k, in its low or high macro word or both
  function automatic signals_t keyed_signals(int k, bit low, bit high);
    signals_t sig = rng.signals();
    if (low)
      sig[112 * k +: 32] = model.flip_key;
    if (high)
      sig[112 * k + 64 +: 32] = model.flip_key;
    return sig;
  endfunction

  task automatic memory_upsets();
    if (!model.flip_enabled || $countones(model.flip_bits) != 1 || model.flip_bits[63:48] != '0) begin
      model.fail("the run needs +sram_flip_key and +sram_flip_bits with one bit set below bit 48");
      return;
    end
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_UNCORR);

    // One bit in port 0 entry 1, port 1 entry 3 and port 3 entry 0
    partner[0].queue_signals(0, keyed_signals(1, 0, 1));
    partner[1].queue_signals(0, keyed_signals(3, 1, 0));
    partner[2].queue_packet(0);
    partner[3].queue_signals(0, keyed_signals(0, 0, 1));
    wait_quiet(600);
    for (int p = 0; p < PORTS; p++) begin
      if (model.corrected_count[p] != int'(p != 2))
        model.fail($sformatf("port %0d holds %0d corrected upsets, the run places %0d", p, model.corrected_count[p], p != 2));
      reg_check(count_addr(p, COUNT_ECC_CORR), model.corrected_count[p], $sformatf("COUNT[%0d][3] after single-bit upsets", p));
    end
    reg_check(REG_IRQ_STATUS, 0, "IRQ_STATUS after corrected errors");
    wait_irq(1'b0, 1);

    // Counter clears by byte
    reg_write(count_addr(1, COUNT_ECC_CORR), 32'hFFFF_FFFF, 4'b1110);
    reg_check(count_addr(1, COUNT_ECC_CORR), 1, "COUNT[1][3] after a write to its upper bytes");
    for (int p = 0; p < PORTS; p++) begin
      reg_write(count_addr(p, COUNT_ECC_CORR), 32'h0);
      reg_check(count_addr(p, COUNT_ECC_CORR), 0, $sformatf("COUNT[%0d][3] after a write", p));
      model.corrected_count[p] = 0;
    end

    // Two bits in port 2 entry 2, one in each macro of bank 0
    for (int p = 0; p < PORTS; p++)
      if (p == 2)
        partner[p].queue_signals(0, keyed_signals(2, 1, 1));
      else
        partner[p].queue_packet(0);
    wait_quiet(600);
    if (model.uncorrectable_count[2] != 1)
      model.fail($sformatf("port 2 holds %0d uncorrectable entries, the run places one", model.uncorrectable_count[2]));
    reg_check(count_addr(2, COUNT_UNCORR), 1, "COUNT[2][4] after a two-bit upset");
    reg_check(REG_IRQ_STATUS, 32'h1 << IRQ_UNCORR, "IRQ_STATUS after an uncorrectable error");
    wait_irq(1'b1, 6);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_UNCORR);
    reg_check(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing UNCORR");
    wait_irq(1'b0, 6);
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Domains 0 to 3 are expected from one port each, and every port is moved
  // down one lane per step. The domains run one at a time, so that a delivery
  // is never credited from the beat of another domain or from the stale beat
  // that a lane keeps after its port has moved away. Each domain then gets
  // one more packet under the same map, because a delivery that no pick
  // overlaps must still end the delivery wait before that packet can go
  // (Incheon-CTU interface, sections 5.3 and 5.4).
  task automatic lane_sweep();
    logic [7:0] map;

    for (int k = 0; k < PORTS; k++) begin
      set_active('0);
      for (int d = 0; d < PORTS; d++)
        set_domain(d, 4'(1 << ((d + k) % PORTS)), 1000 * (k + 1) + 20 * d);
      for (int step = 0; step < LANES; step++) begin
        for (int p = 0; p < PORTS; p++)
          map[2*p +: 2] = 2'(p - step);
        set_active('0);
        reg_write(REG_LANE_MAP, 32'(map));
        set_active('1);
        for (int d = 0; d < PORTS; d++) begin
          feed_partner((d + k) % PORTS, d, 2);
          wait_quiet(300);
          feed_partner((d + k) % PORTS, d, 1);
          wait_quiet(300);
        end
      end
    end

    set_active('0);
    reg_write(REG_LANE_MAP, LANE_MAP_RESET);
    for (int d = 0; d < PORTS; d++)
      set_domain(d, 4'hF, 6000 + 20 * d);
    set_active('1);
  endtask

  task automatic run_registers();
    logic [11:0] unused [$];
    logic [31:0] data;

    start_up();

    // Reset values
    reg_check(REG_DOM_ACTIVE, 0, "DOM_ACTIVE");
    reg_check(REG_LANE_MAP, LANE_MAP_RESET, "LANE_MAP");
    reg_check(REG_MBIST, 0, "MBIST");
    reg_check(REG_STATUS, 32'h0F, "STATUS");
    reg_check(REG_IRQ_STATUS, 0, "IRQ_STATUS");
    reg_check(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");
    reg_check(REG_SEQ_ERR, 0, "SEQ_ERR");
    reg_check(REG_RELEASES, 0, "RELEASES");
    for (int d = 0; d < ND; d++) begin
      reg_check(expect_addr(d), 32'hF, $sformatf("EXPECT[%0d]", d));
      reg_check(cycle_addr(d), 0, $sformatf("CYCLE[%0d]", d));
    end
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 8; k++)
        reg_check(count_addr(p, k), 0, $sformatf("COUNT[%0d][%0d]", p, k));

    // Unlisted addresses and read-only registers
    unused = '{12'h02C, 12'h03C, 12'h0FC, 12'h180, 12'h1FC, 12'h7F0, 12'hFFC, 12'h006, 12'h11E};
    if (ND < 16) begin
      unused.push_back(expect_addr(ND));
      unused.push_back(cycle_addr(ND));
    end
    foreach (unused[i]) begin
      reg_read(unused[i], data, 1);
      reg_write(unused[i], 32'hFFFF_FFFF);
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFF);
    reg_write(REG_SEQ_ERR, 32'hFF);
    reg_write(cycle_addr(3), 32'h1234);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_check(cycle_addr(3), 0, "CYCLE[3] after a write");
    reg_check(REG_STATUS, 32'h0F, "STATUS after a write");
    for (int d = 0; d < ND; d++)
      reg_check(expect_addr(d), 32'hF, $sformatf("EXPECT[%0d] after writes to unlisted addresses", d));
    reg_check(REG_DOM_ACTIVE, 0, "DOM_ACTIVE after writes to unlisted addresses");

    // Byte strobes and unused bits
    reg_write(expect_addr(2), 32'hFFFF_FFF5, 4'b0000);
    reg_check(expect_addr(2), 32'hF, "EXPECT[2] after a write without strobes");
    reg_write(expect_addr(2), 32'hFFFF_FFF5, 4'b1110);
    reg_check(expect_addr(2), 32'hF, "EXPECT[2] after a write to its upper bytes");
    reg_write(expect_addr(2), 32'hFFFF_FFF5, 4'b0001);
    reg_check(expect_addr(2), 32'h5, "EXPECT[2]");
    reg_write(expect_addr(2), 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE with every bit written");
    reg_write(REG_IRQ_ENABLE, 32'h0, 4'b0010);
    reg_check(REG_IRQ_ENABLE, IRQ_ALL & 32'hFF, "IRQ_ENABLE after clearing byte 1");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1101);
    reg_check(REG_IRQ_ENABLE, IRQ_ALL & 32'hFF, "IRQ_ENABLE after a write without byte 1");
    reg_write(REG_IRQ_ENABLE, 32'h0, 4'b0001);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0010);
    reg_check(REG_IRQ_ENABLE, IRQ_ALL & 32'hFF00, "IRQ_ENABLE after a write to byte 1");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // LANE_MAP takes permutations only
    reg_write(REG_LANE_MAP, 32'h0000_001B);
    reg_check(REG_LANE_MAP, 32'h1B, "LANE_MAP");
    reg_write(REG_LANE_MAP, 32'h0000_00E0);
    reg_write(REG_LANE_MAP, 32'h0000_0055);
    reg_check(REG_LANE_MAP, 32'h1B, "LANE_MAP after rejected writes");
    reg_write(REG_LANE_MAP, 32'h0000_E400, 4'b0010);
    reg_check(REG_LANE_MAP, 32'h1B, "LANE_MAP after a write to an unused byte");
    reg_write(REG_LANE_MAP, LANE_MAP_RESET);

    // PRESET rules
    if (ND < 16)
      reg_write(REG_PRESET, {16'd55, 12'h0, 4'(ND)});
    set_domain(2, 4'hF, 4444);
    reg_check(cycle_addr(2), 4444, "CYCLE[2] after a preset");
    set_active(ND'(1) << 2);
    reg_write(REG_PRESET, {16'd77, 12'h0, 4'd2});
    reg_check(cycle_addr(2), 4444, "CYCLE[2] after a preset of an active domain");
    set_active('0);

    // Release order: round robin from domain 0 when all are ready
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 20 * d);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 2; i++)
        for (int d = 0; d < ND; d++)
          partner[p].queue_packet(d);
    core_cycles(100);
    wait_quiet(600);
    model.release_log.delete();
    set_active('1);
    wait_quiet(1000);
    if (model.release_log.size() != 2 * ND)
      model.fail($sformatf("%0d releases, %0d expected", model.release_log.size(), 2 * ND));
    for (int i = 0; i < model.release_log.size(); i++)
      if (model.release_log[i] != i % ND) begin
        model.fail($sformatf("release %0d went to domain %0d, round robin gives %0d", i, model.release_log[i], i % ND));
        break;
      end
    reg_check(REG_RELEASES, 2 * ND, "RELEASES");
    reg_write(REG_RELEASES, 32'h1234);
    reg_check(REG_RELEASES, 0, "RELEASES after a write");
    reg_write(count_addr(2, COUNT_RX), 32'h55);
    reg_check(count_addr(2, COUNT_RX), 0, "COUNT[2][0] after a write");
    model.rx_count[2] = 0;

    // A domain with no expected port is never released
    set_active(~(ND'(1) << (ND - 1)));
    reg_write(expect_addr(ND - 1), 32'h0);
    set_active('1);
    feed_partner(0, ND - 1, 1);
    core_cycles(80);
    set_active(~(ND'(1) << (ND - 1)));
    reg_write(expect_addr(ND - 1), 32'h1);
    set_active('1);
    wait_quiet(400);

    // Ports 1 to 3 missed that cycle: restart the domain on every device
    set_active(~(ND'(1) << (ND - 1)));
    set_domain(ND - 1, 4'hF, 700);
    set_active('1);

    // Interrupt enable, status and clear
    partner[2].retrain();
    link_downs[2]++;
    core_cycles(30);
    wait_links(4'hF, 1500);
    reg_check(REG_IRQ_STATUS, 32'h1 << (IRQ_LINK_DOWN + 2), "IRQ_STATUS after partner 2 retrained");
    wait_irq(1'b0, 4);
    reg_write(REG_IRQ_ENABLE, 32'h1 << (IRQ_LINK_DOWN + 2));
    wait_irq(1'b1, 6);
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h1 << (IRQ_LINK_DOWN + 2), "IRQ_STATUS after writing zero");
    reg_write(REG_IRQ_STATUS, 32'h1 << (IRQ_LINK_DOWN + 2));
    reg_check(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    wait_irq(1'b0, 6);

    // Corrected and uncorrectable queue errors
    memory_upsets();

    lane_sweep();

    // Another lane permutation with traffic
    reg_write(REG_LANE_MAP, 32'h0000_004E);
    for (int l = 0; l < LANES; l++)
      sink[l].ready_percent = 70;
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < ND; d++)
        feed_partner(p, d, 2);
      feed_lane(p, 3 - p, p, 5);
    end
    wait_quiet(2000);
    check_counters();

    // Every counter cleared by a write
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 8; k++) begin
        reg_write(count_addr(p, k), 32'h0);
        reg_check(count_addr(p, k), 0, $sformatf("COUNT[%0d][%0d] after a write", p, k));
      end
    model.reset_counts();
    for (int p = 0; p < PORTS; p++) begin
      link_errors[p] = 0;
      link_downs[p]  = 0;
    end
  endtask

  // ==========================================================================
  // Run: mbist
  // ==========================================================================
  task automatic run_mbist();
    logic [31:0] data;
    longint      started;

    for (int p = 0; p < PORTS; p++)
      partner[p].align_delay = 2;
    start_up();
    reg_check(REG_MBIST, 0, "MBIST before the test");
    reg_write(REG_MBIST, 32'h1);
    started = now;
    data = '0;
    while (!data[8] && now - started < 8000)
      reg_read(REG_MBIST, data);
    $display("MBIST done within %0d cycles, MBIST reads %h", now - started, data);
    if (!data[8])
      model.fail("MBIST not done after 8000 cycles");

    // March C- makes 10 accesses per word, 2,560 over both backgrounds of
    // 128 words. The margin covers the drain and the polling reads.
    if (now - started > 2560 + 160)
      model.fail($sformatf("MBIST took %0d cycles, March C- needs 2,560", now - started));
    if (data[15:12] != 4'b0)
      model.fail($sformatf("MBIST reports a miscompare in ports %b", data[15:12]));

    retrain_all();
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 3 * d);
    set_active('1);
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < ND; d++)
        feed_partner(p, d, 2);
      feed_lane(p, p, p, 10);
    end
    wait_quiet(1500);
    check_counters();
  endtask

  // ==========================================================================
  // Run: link_up
  // ==========================================================================
  // The partners in first go Up before the CTU. The others hold Ack until
  // the CTU has been Up for some cycles.
  function automatic void link_up_sides(logic [3:0] first);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].align_delay = 0;
      partner[p].ack_hold    = first[p] ? 0 : 40;
      partner[p].link_up_cycles.delete();
    end
  endfunction

  function automatic void queue_link_traffic();
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < ND; d++) begin
        feed_partner(p, d, 2);
        feed_lane(p, (p + 1) % PORTS, d, 2);
      end
  endfunction

  task automatic wait_ctu_training(string what);
    logic [3:0] seen = '0;
    for (int waited = 0; waited < 300; waited++) begin
      for (int p = 0; p < PORTS; p++)
        if (partner[p].state != LINK_UP && partner[p].heard_training)
          seen[p] = 1'b1;
      if (seen == 4'hF)
        return;
      core_cycles(1);
    end
    model.fail({what, ": the ports do not train:", partner_states()});
  endtask

  // The traffic is queued beforehand and let go once every port has left
  // Up, so that it waits through the link-up on both sides.
  task automatic retrain_with_traffic(bit by_register, logic [3:0] first);
    link_up_sides(first);
    for (int l = 0; l < LANES; l++)
      source[l].paused = 1;
    for (int p = 0; p < PORTS; p++)
      partner[p].send_enable = 0;
    queue_link_traffic();
    fork
      if (by_register) begin
        reg_write(REG_RETRAIN, 32'hF);
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          partner[p].retrain();
          link_downs[p]++;
        end
      end
      begin
        core_cycles(2);
        wait_ctu_training(by_register ? "RETRAIN" : "partner retrain");
        for (int l = 0; l < LANES; l++)
          source[l].paused = 0;
        for (int p = 0; p < PORTS; p++)
          partner[p].send_enable = 1;
      end
    join
    wait_links(4'hF, 2000);
    wait_quiet(1500);
  endtask

  int link_start_max = 0;
  int link_up_max    = 0;
  int link_up_count  = 0;

  // Each side sends from the first cycle the rule allows, the intended side
  // went Up first, and no credit was lost
  task automatic check_link_start(logic [3:0] first, string what);
    for (int p = 0; p < PORTS; p++) begin
      int     start;
      longint allowed;
      if (partner[p].first_data_sent < 0 || partner[p].first_ctu_traffic < 0 || partner[p].first_traffic_sent < 0) begin
        model.fail($sformatf("%s: port %0d sent no traffic after link up", what, p));
        continue;
      end
      if ((partner[p].up_time < partner[p].ctu_up_time) != first[p])
        model.fail($sformatf("%s: partner %0d went Up in cycle %0d and the CTU in cycle %0d, the %s was to go first",
                             what, p, partner[p].up_time, partner[p].ctu_up_time, first[p] ? "partner" : "CTU"));
      allowed = partner[p].first_data_seen + 1;
      if (partner[p].first_data_sent > allowed)
        allowed = partner[p].first_data_sent;
      if (partner[p].first_traffic_sent != allowed)
        model.fail($sformatf("%s: partner %0d sent its first packet in cycle %0d, the rule allows cycle %0d",
                             what, p, partner[p].first_traffic_sent, allowed));
      start = int'(partner[p].first_ctu_traffic - partner[p].first_data_sent);
      $display("%s: port %0d partner Up %0d, CTU Up %0d, partner's first idle %0d, CTU's first packet %0d",
               what, p, partner[p].up_time, partner[p].ctu_up_time, partner[p].first_data_sent, partner[p].first_ctu_traffic);
      if (start > link_start_max)
        link_start_max = start;
      for (int d = 0; d < ND; d++)
        if (model.leaked[p][d] != 0)
          model.fail($sformatf("%s: %0d packets of domain %0d lost at port %0d", what, model.leaked[p][d], d, p));
      timed_link_ups(p);
    end
  endtask

  function automatic void timed_link_ups(int p);
    for (int i = 0; i < partner[p].link_up_cycles.size(); i++)
      if (partner[p].link_up_cycles[i] > link_up_max)
        link_up_max = partner[p].link_up_cycles[i];
    link_up_count += partner[p].link_up_cycles.size();
    partner[p].link_up_cycles.delete();
  endfunction

  // Core resets while every partner holds Ack, sending training with
  // ack = 1 with its lanes locked. The CTU leaves each reset in Down with its
  // lanes unaligned, and the resets end at eight phases of the training
  // sequence.
  task automatic resets_in_ack();
    for (int p = 0; p < PORTS; p++)
      partner[p].ack_hold = 100000;
    reg_write(REG_RETRAIN, 32'hF);
    wait_ctu_training("RETRAIN before the resets");
    for (int phase = 0; phase < 8; phase++) begin
      int counted [PORTS];
      core_cycles(40);
      core_reset_assert();
      for (int p = 0; p < PORTS; p++) begin
        partner[p].tolerate        = 0;
        partner[p].unaligned_start = 1;
        counted[p] = partner[p].link_up_cycles.size();
      end
      core_cycles(30 + phase);
      #(period_ns * 0.37);
      core_rst_n = 1'b1;
      for (int waited = 0; waited < 200; waited++) begin
        bit all = 1;
        for (int p = 0; p < PORTS; p++)
          if (partner[p].link_up_cycles.size() == counted[p])
            all = 0;
        if (all)
          break;
        core_cycles(1);
      end
      for (int p = 0; p < PORTS; p++)
        if (partner[p].link_up_cycles.size() == counted[p] || partner[p].state != LINK_ACK)
          model.fail($sformatf("reset %0d: port %0d did not come up against partner %0d in %s", phase, p, p, partner[p].state.name()));
    end
    for (int p = 0; p < PORTS; p++) begin
      partner[p].ack_hold        = 0;
      partner[p].unaligned_start = 0;
      timed_link_ups(p);
    end
    wait_links(4'hF, 500);
  endtask

  // SPD packets of every domain each way, with the receiving side holding them
  task automatic full_windows();
    set_active('0);
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < ND; d++)
        feed_partner(p, d, SPD);
    for (int d = 0; d < ND; d++) begin
      for (int p = 0; p < PORTS; p++) begin
        partner[p].hold[d] = 1;
        feed_lane(p, p, d, SPD + 1);
      end
      core_cycles(4 * SPD + 80);
      for (int p = 0; p < PORTS; p++) begin
        if (partner[p].occupied(d) != SPD)
          model.fail($sformatf("partner %0d holds %0d packets of domain %0d, a window of %0d expected", p, partner[p].occupied(d), d, SPD));
        if (source[p].queue.size() != 1)
          model.fail($sformatf("lane %0d holds %0d packets, the one beyond the window should wait", p, source[p].queue.size()));
        partner[p].hold[d] = 0;
      end
      wait_quiet(1000);
    end
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < ND; d++)
        if (model.held[p][d].size() != SPD)
          model.fail($sformatf("port %0d holds %0d cycles of domain %0d, a window of %0d expected", p, model.held[p][d].size(), d, SPD));
    set_active('1);
    wait_quiet(3000);
  endtask

  // ==========================================================================
  // Link-up cases with one side in Up before data
  // ==========================================================================
  // Partner p holds Ack after RETRAIN of port p, so the port goes Up and
  // sends idle flits that the partner does not answer yet
  task automatic port_up_before_data(int p, string what);
    partner[p].ack_hold = 100000;
    reg_write(REG_RETRAIN, 32'(1 << p));
    for (int waited = 0; waited < 400; waited++) begin
      if (partner[p].state == LINK_ACK && partner[p].ctu_idle_run >= 8)
        return;
      core_cycles(1);
    end
    model.fail($sformatf("%s: port %0d does not go Up while partner %0d holds Ack:%s", what, p, p, partner_states()));
  endtask

  // The port sends training again and then idle flits, so it has been
  // through Ack and is Up again
  task automatic await_port_training(int p, int starts, output bit seen);
    seen = 0;
    for (int waited = 0; waited < 200 && !seen; waited++) begin
      seen = partner[p].ctu_train_starts > starts && partner[p].ctu_idle_run >= 4;
      core_cycles(1);
    end
  endtask

  task automatic wait_port_training(int p, int starts, string what);
    bit seen;
    await_port_training(p, starts, seen);
    if (!seen)
      model.fail($sformatf("%s: port %0d did not train and come up again (%0d training starts seen)",
                           what, p, partner[p].ctu_train_starts - starts));
  endtask

  task automatic check_up_bit(int p, bit expected, string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[p] !== expected)
      model.fail($sformatf("%s: STATUS reads %h, bit %0d must be %0b", what, data, p, expected));
  endtask

  // Link error and link-down bits of port p after one of these cases
  task automatic check_link_events(int p, bit link_error, bit link_down, string what);
    logic [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_LINK_ERR + p] !== link_error || data[IRQ_LINK_DOWN + p] !== link_down)
      model.fail($sformatf("%s: IRQ_STATUS %h, LINK_ERR %0b and LINK_DOWN %0b of port %0d expected",
                           what, data, link_error, link_down, p));
    reg_check(count_addr(p, COUNT_LINK_ERR), link_errors[p], $sformatf("%s: COUNT[%0d][2]", what, p));
    reg_check(count_addr(p, COUNT_LINK_DN), link_downs[p], $sformatf("%s: COUNT[%0d][6]", what, p));
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  // Packets wait on both sides of port p through the case. Every domain is
  // expected from every port, so the other partners send the same cycles.
  function automatic void queue_port_traffic(int p);
    for (int d = 0; d < ND; d++) begin
      for (int q = 0; q < PORTS; q++)
        feed_partner(q, d, 2);
      feed_lane(p, p, d, 2);
    end
  endfunction

  // Partner 0 goes back to Down while port 0 is Up before data. The accepted
  // ack = 0 pair moves the port to Ack as a partner reset.
  task automatic partner_down_before_data();
    int starts;
    port_up_before_data(0, "partner back to Down");
    queue_port_traffic(0);
    check_up_bit(0, 1'b0, "port 0 Up before data");
    if (partner[0].state != LINK_ACK || partner[0].ctu_idle_run < 8)
      model.fail("partner back to Down: STATUS was read after port 0 left Up before data");
    starts = partner[0].ctu_train_starts;
    partner[0].retrain();
    partner[0].ack_hold = 0;
    link_downs[0]++;
    wait_port_training(0, starts, "partner back to Down");
    wait_links(4'b0001, 1500);
    check_link_events(0, 1'b0, 1'b1, "partner back to Down");
    wait_quiet(1000);
  endtask

  // Lane 2 of port p loses lock for one cycle while the port is Up before
  // data. The port enters Error. Its lanes are aligned again only in Down
  // and Ack, so the partner's training may not reach it there, and software
  // then retrains the port when its STATUS bit stays low. Either way no
  // link-down event is counted.
  int lock_glitch_retrains = 0;

  task automatic lock_glitch_before_data(int p);
    int starts;
    bit seen;
    port_up_before_data(p, "lock glitch");
    queue_port_traffic(p);
    starts = partner[p].ctu_train_starts;
    partner[p].lock_drop_lane = 2;
    partner[p].lock_drop_wait = 0;
    partner[p].lock_drop_left = 1;
    link_errors[p]++;
    await_port_training(p, starts, seen);
    if (!seen) begin
      check_up_bit(p, 1'b0, "lock glitch");
      lock_glitch_retrains++;
      starts = partner[p].ctu_train_starts;
      reg_write(REG_RETRAIN, 32'(1 << p));
      wait_port_training(p, starts, "lock glitch and RETRAIN");
    end
    partner[p].ack_hold = 0;
    wait_links(4'(1 << p), 1500);
    check_link_events(p, 1'b1, 1'b0, "lock glitch");
    wait_quiet(1000);
  endtask

  // A training flit with one lane broken reaches port p while it is Up
  // before data. It is a link error, not data, so no packet or credit flit
  // may follow it while the partner is still in Ack.
  task automatic broken_training_before_data(int p, int lane);
    int starts;
    port_up_before_data(p, "broken training");
    queue_port_traffic(p);
    starts = partner[p].ctu_train_starts;
    partner[p].train_break_lane = lane;
    link_errors[p]++;
    wait_port_training(p, starts, "broken training");
    core_cycles(40);
    partner[p].ack_hold = 0;
    wait_links(4'(1 << p), 1500);
    check_link_events(p, 1'b1, 1'b0, "broken training");
    wait_quiet(1000);
  endtask

  // Lock falls at port 3 just as the partner leaves Ack. The port stays in
  // Error without data while the partner is Up, so STATUS stays low until
  // software retrains the port.
  task automatic one_sided_retrain();
    int p = 3;
    port_up_before_data(p, "one-sided link");
    partner[p].send_enable = 0;
    queue_port_traffic(p);
    partner[p].ack_hold = 0;
    for (int waited = 0; waited < 50; waited++) begin
      if (partner[p].state == LINK_UP && partner[p].guard == 2)
        break;
      core_cycles(1);
    end
    partner[p].lock_drop_lane = 1;
    partner[p].lock_drop_wait = 0;
    partner[p].lock_drop_left = 1;
    link_errors[p]++;
    core_cycles(200);
    if (!partner[p].up())
      model.fail($sformatf("one-sided link: partner %0d is %s, Up expected", p, partner[p].state.name()));
    check_up_bit(p, 1'b0, "one-sided link");
    check_link_events(p, 1'b1, 1'b0, "one-sided link");

    // Recovery of a port whose STATUS bit stays low
    reg_write(REG_RETRAIN, 32'(1 << p));
    for (int waited = 0; waited < 100 && partner[p].state == LINK_UP; waited++)
      core_cycles(1);
    partner[p].send_enable = 1;
    wait_links(4'(1 << p), 1500);
    wait_quiet(1000);
  endtask

  task automatic before_data_cases();
    partner_down_before_data();
    lock_glitch_before_data(1);
    broken_training_before_data(2, 1);
    broken_training_before_data(2, 3);
    one_sided_retrain();
    $display("lock glitch before data: %0d of 1 recovered by RETRAIN", lock_glitch_retrains);
    for (int p = 0; p < PORTS; p++)
      partner[p].link_up_cycles.delete();
  endtask

  task automatic run_link_up();
    partner[0].skew = '{0, 1, 2, 3};
    partner[1].skew = '{3, 0, 1, 2};
    partner[2].skew = '{2, 2, 0, 1};
    partner[3].skew = '{1, 0, 0, 0};

    // After the core reset, partners 0 and 2 first
    link_up_sides(4'b0101);
    queue_link_traffic();
    start_up();
    set_active('1);
    wait_quiet(1500);
    check_link_start(4'b0101, "after the core reset");

    // RETRAIN, partners 1 and 3 first
    retrain_with_traffic(1'b1, 4'b1010);
    check_link_start(4'b1010, "after RETRAIN");

    // Every partner retrains, partners 0 and 2 first
    retrain_with_traffic(1'b0, 4'b0101);
    check_link_start(4'b0101, "after the partners retrained");

    // Link-up time after core resets, then traffic again
    resets_in_ack();
    queue_link_traffic();
    set_active('1);
    wait_quiet(1500);

    $display("FIGURE link_start_cycles %0d", link_start_max);
    $display("FIGURE link_up_cycles %0d", link_up_max);
    $display("%0d link-ups timed", link_up_count);
    if (link_up_count < 32)
      model.fail($sformatf("only %0d link-ups were timed, 32 at least expected", link_up_count));
    if (link_up_max > link_up_limit)
      model.fail($sformatf("a port sent its first idle flit %0d cycles after lock and training with ack = 1, at most %0d specified",
                           link_up_max, link_up_limit));
    before_data_cases();
    full_windows();
    check_counters();
  endtask

  // ==========================================================================
  // Run: fab_error
  // ==========================================================================
  task automatic run_fab_error();
    logic [31:0] data;
    int          bad_count;

    start_up();
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FAB_ERR);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 200 * d + 5);
    set_active('1);
    if (ND >= 16)
      $display("NOTE: no domain field value lies at or above NUM_DOMAINS = 16, so no bad packet is sent");

    // Every lane carries bad packets between good ones, whose domains run
    // through every value from ND up, ND itself first. The second pass adds
    // pauses inside the packets and other fields in beats 1 to 3.
    bad_count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 24; i++) begin
        for (int l = 0; l < LANES; l++) begin
          source[l].push((l + i) % PORTS, i % ND);
          if (ND < 16 && i % 6 == 3 - l % 2) begin
            source[l].push((l + i + 1) % PORTS, ND + bad_count % (16 - ND));
            bad_count++;
          end
        end
        for (int p = 0; p < PORTS; p++)
          partner[p].queue_packet(i % ND);
      end
      for (int l = 0; l < LANES; l++) begin
        source[l].gap_percent       = 10;
        source[l].inner_gap_percent = 30 * pass;
        source[l].vary_fields       = pass == 1;
      end
      wait_quiet(3000);
    end
    for (int l = 0; l < LANES; l++) begin
      source[l].gap_percent       = 0;
      source[l].inner_gap_percent = 0;
      source[l].vary_fields       = 0;
      if (source[l].bad_stalls != 0)
        model.fail($sformatf("fab_in lane %0d held beats 1 to 3 of a bad packet for %0d cycles", l, source[l].bad_stalls));
    end

    if (ND < 16) begin
      reg_read(REG_IRQ_STATUS, data);
      if (data != 32'h1 << IRQ_FAB_ERR)
        model.fail($sformatf("IRQ_STATUS reads %h after bad fabric packets, FAB_ERR alone expected", data));
      wait_irq(1'b1, 6);
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_FAB_ERR);
      reg_check(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing FAB_ERR");
      wait_irq(1'b0, 6);
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: lane_order
  // ==========================================================================
  // The port has no credit for the domain while the two packets arrive, so
  // both wait ungranted. Filling the window from fill_lane leaves round robin
  // starting at the lane after it.
  task automatic order_case(int p, int d, int fill_lane, int first_lane, int second_lane, int delay);
    int sent_before;
    partner[p].hold[d] = 1;
    feed_lane(fill_lane, p, d, SPD - partner[p].occupied(d));
    core_cycles(4 * SPD + 60);
    sent_before = model.tx_lane_log[p].size();
    feed_lane(first_lane, p, d, 1);
    core_cycles(delay);
    feed_lane(second_lane, p, d, 1);
    core_cycles(30);
    if (!model.lane_busy[first_lane] || !model.lane_busy[second_lane])
      model.fail($sformatf("lanes %0d and %0d do not both wait with beat 0 taken", first_lane, second_lane));
    else if (model.lane_packet[second_lane].accepted - model.lane_packet[first_lane].accepted != delay)
      model.fail($sformatf("beats 0 on lanes %0d and %0d moved in cycles %0d and %0d, %0d apart intended", first_lane, second_lane,
                           model.lane_packet[first_lane].accepted, model.lane_packet[second_lane].accepted, delay));
    partner[p].hold[d] = 0;
    wait_quiet(800);
    check_lane_log(p, d, sent_before, first_lane, second_lane);
  endtask

  function automatic void check_lane_log(int p, int d, int sent_before, int first_lane, int second_lane);
    if (model.tx_lane_log[p].size() != sent_before + 2)
      model.fail($sformatf("port %0d sent %0d packets, 2 expected", p, model.tx_lane_log[p].size() - sent_before));
    else if (model.tx_lane_log[p][sent_before] != first_lane || model.tx_lane_log[p][sent_before + 1] != second_lane)
      model.fail($sformatf("port %0d sent domain %0d from lanes %0d then %0d, arrival order gives %0d then %0d", p, d,
                           model.tx_lane_log[p][sent_before], model.tx_lane_log[p][sent_before + 1], first_lane, second_lane));
  endfunction

  // Beats 0 in one cycle with the port free and a credit held. A packet
  // from last_lane sets round robin first, so that it favours the higher lane.
  task automatic same_cycle_case(int p, int d, int last_lane, int low_lane, int high_lane);
    int sent_before;

    feed_lane(last_lane, p, d, 1);
    wait_quiet(400);
    sent_before = model.tx_lane_log[p].size();
    feed_lane(low_lane, p, d, 1);
    feed_lane(high_lane, p, d, 1);
    wait_quiet(400);
    if (model.lane_packet[low_lane].accepted != model.lane_packet[high_lane].accepted)
      model.fail($sformatf("beats 0 on lanes %0d and %0d moved in cycles %0d and %0d, the same cycle intended", low_lane, high_lane,
                           model.lane_packet[low_lane].accepted, model.lane_packet[high_lane].accepted));
    check_lane_log(p, d, sent_before, low_lane, high_lane);
  endtask

  task automatic run_lane_order();
    start_up();
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 300 * d + 9);
    set_active('1);

    // Cycle N on lane 2 and N+1 on lane 0 a cycle later, round robin at lane 0
    order_case(0, 1, 3, 2, 0, 1);

    // Beats 0 in the same cycle on lanes 3 and 1, round robin at lane 3
    order_case(1, 2, 2, 1, 3, 0);

    // Beats 0 in the same cycle on lanes 1 and 3 and on lanes 0 and 2,
    // round robin at the higher lane, port free
    same_cycle_case(2, 1, 2, 1, 3);
    same_cycle_case(0, ND - 1, 1, 0, 2);

    // Lane 3 first and lane 0 a cycle later, round robin at lane 0. Beats 1
    // and 2 of lane 3 name another port and domain while its packet waits.
    source[3].vary_fields = 1;
    order_case(3, 0, 3, 3, 0, 1);
    source[3].vary_fields = 0;

    // One domain for one port on all four lanes at once, with gaps and
    // other fields in beats 1 to 3
    for (int l = 0; l < LANES; l++) begin
      source[l].gap_percent = 25 + 10 * l;
      source[l].vary_fields = 1;
      feed_lane(l, 2, ND - 1, 8);
      feed_lane(l, 3, 0, 4);
    end
    wait_quiet(2000);
    for (int l = 0; l < LANES; l++) begin
      source[l].gap_percent = 0;
      source[l].vary_fields = 0;
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: fabin_rate
  // ==========================================================================
  function automatic void check_beats_in_a_row(int lane, int port, int d, string what);
    if (source[lane].beat_time[3] - source[lane].beat_time[0] != 3)
      model.fail($sformatf("fab_in lane %0d took %s for port %0d domain %0d in cycles %0d, %0d, %0d and %0d, four in a row expected",
                           lane, what, port, d, source[lane].beat_time[0], source[lane].beat_time[1],
                           source[lane].beat_time[2], source[lane].beat_time[3]));
  endfunction

  task automatic lone_packet(int lane, int port, int d);
    int taken_before;
    int waited;

    taken_before = source[lane].accepted;
    source[lane].push(port, d);
    waited = 0;
    while (source[lane].accepted == taken_before && waited < 40) begin
      core_cycles(1);
      waited++;
    end
    if (source[lane].accepted == taken_before)
      model.fail($sformatf("fab_in lane %0d took no lone packet for port %0d domain %0d within 40 cycles", lane, port, d));
    else
      check_beats_in_a_row(lane, port, d, "a lone packet");
    wait_quiet(200);
  endtask

  // A bad packet on lane low and a lone packet on lane high, both beats 0
  // at one edge. The bad packet holds no port, so the lone one is still
  // granted at once.
  task automatic lone_beside_bad(int low, int high, int port, int d, int bad_port, int bad_dom);
    int taken_low;
    int taken_high;
    int waited;

    taken_low  = source[low].accepted;
    taken_high = source[high].accepted;
    source[low].push(bad_port, bad_dom);
    source[high].push(port, d);
    waited = 0;
    while ((source[low].accepted == taken_low || source[high].accepted == taken_high) && waited < 40) begin
      core_cycles(1);
      waited++;
    end
    if (source[low].accepted == taken_low || source[high].accepted == taken_high)
      model.fail($sformatf("fab_in lanes %0d and %0d took %0d and %0d of their packets within 40 cycles, 1 and 1 expected",
                           low, high, source[low].accepted - taken_low, source[high].accepted - taken_high));
    else if (source[low].beat_time[0] != source[high].beat_time[0])
      model.fail($sformatf("beats 0 on lanes %0d and %0d moved in cycles %0d and %0d, the same cycle intended",
                           low, high, source[low].beat_time[0], source[high].beat_time[0]));
    else begin
      check_beats_in_a_row(high, port, d, "a lone packet beside a bad one");
      check_beats_in_a_row(low, bad_port, bad_dom, "a bad packet");
    end
    wait_quiet(200);
  endtask

  task automatic run_fabin_rate();
    int port;

    start_up();
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 700 + 30 * d);

    // Lone packets, one at a time, for every domain and port from every
    // lane. Each port and domain gets one packet per lane, which is at most
    // SPD, so the port holds a credit without any return.
    for (int round = 0; round < LANES; round++)
      for (int d = 0; d < ND; d++)
        for (int p = 0; p < PORTS; p++)
          lone_packet((p + d + round) % LANES, p, d);

    // Every lane pair, the bad domain ND and 15, the bad port the same or
    // the next
    if (ND < 16)
      for (int low = 0; low < LANES - 1; low++)
        for (int high = low + 1; high < LANES; high++)
          for (int k = 0; k < 4; k++) begin
            port = (low + high + k) % PORTS;
            lone_beside_bad(low, high, port, k % ND, (port + k % 2) % PORTS, k < 2 ? ND : 15);
          end
    check_counters();
  endtask

  // ==========================================================================
  // Run: ecc_count
  // ==========================================================================
  // Every write of every macro is upset in one bit of each half, so every
  // entry read holds a two-bit error. Port 3 alone gets traffic.
  task automatic run_ecc_count();
    int packets;
    logic [31:0] data;

    if ($countones(model.upset_all) != 1 || model.upset_all[63:48] != '0) begin
      model.fail("the run needs +sram_upset_all with one bit set below bit 48");
      finish_run();
    end
    start_up();
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_UNCORR);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'b1000, 50 * d);
    set_active('1);
    packets = 520;
    for (int i = 0; i < packets; i++)
      partner[3].queue_packet(i % ND);

    // Bit 11 of COUNT[3][1] as well, from 2,100 packets sent on port 3
    for (int i = 0; i < 2100; i++)
      source[3].push(3, i % ND);
    wait_quiet(12000);
    if (model.uncorrectable_count[3] != 4 * packets)
      model.fail($sformatf("port 3 read %0d uncorrectable entries, %0d expected", model.uncorrectable_count[3], 4 * packets));
    reg_read(count_addr(3, COUNT_UNCORR), data);
    $display("COUNT[3][4] reads %0d", data);
    if (!data[11])
      model.fail($sformatf("COUNT[3][4] reads %h, bit 11 clear after %0d events", data, 4 * packets));
    reg_read(count_addr(3, COUNT_TX), data);
    if (!data[11])
      model.fail($sformatf("COUNT[3][1] reads %h, bit 11 clear after %0d packets", data, model.tx_count[3]));
    reg_check(REG_IRQ_STATUS, 32'h1 << IRQ_UNCORR, "IRQ_STATUS after uncorrectable errors");
    wait_irq(1'b1, 6);
    check_counters();
  endtask

  // ==========================================================================
  // Run: restart
  // ==========================================================================
  // Two-preset restart of domain d. Both sides fill their slots of d while
  // it is stopped, and packets wait for credits on both sides: in the fabric
  // lanes and, stamped already, in the partners.
  task automatic two_preset_restart(int d);
    logic [ND-1:0] others;
    int            far;
    int            start;

    others = mirror_dom_active[ND-1:0] & ~(ND'(1) << d);
    set_active(others);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].stamp_on_queue = 1;
      partner[p].hold[d]        = 1;
      feed_partner(p, d, SPD + 3);
      feed_lane(p, p, d, SPD + 2);
    end
    core_cycles(8 * SPD + 100);
    for (int p = 0; p < PORTS; p++) begin
      if (model.held[p][d].size() != SPD || partner[p].tx_queue.size() != 3)
        model.fail($sformatf("port %0d holds %0d cycles of domain %0d with %0d waiting at the partner, %0d and 3 expected",
                             p, model.held[p][d].size(), d, partner[p].tx_queue.size(), SPD));
      if (partner[p].occupied(d) != SPD || source[p].queue.size() != 2)
        model.fail($sformatf("partner %0d holds %0d packets of domain %0d with %0d waiting on lane %0d, %0d and 2 expected",
                             p, partner[p].occupied(d), d, source[p].queue.size(), p, SPD));
    end

    // First preset on every device, far from any cycle in use
    far = (mirror_cycle_base(d) + 30000) & 16'hFFFF;
    reg_write(REG_PRESET, {16'(far), 12'h0, 4'(d)});
    for (int p = 0; p < PORTS; p++) begin
      partner[p].preset(d, far, 1'b1);
      partner[p].sequence_drop[d] = 1;
    end

    // The stale packets drain: the partners' to the sequence check here,
    // the lanes' to the partners under the far cycle
    start = int'(now);
    while (now - start < 600) begin
      bit drained = 1;
      for (int p = 0; p < PORTS; p++)
        if (!source[p].idle() || partner[p].tx_queue.size() != 0 || partner[p].tx_flit != 0)
          drained = 0;
      if (drained)
        break;
      core_cycles(1);
    end
    core_cycles(40);
    reg_check(REG_SEQ_ERR, 32'(ND'(1) << d), "SEQ_ERR after the stale packets of the partners");
    for (int p = 0; p < PORTS; p++)
      if (partner[p].occupied(d) != 2)
        model.fail($sformatf("partner %0d holds %0d packets of domain %0d after the first preset, the 2 stale ones expected",
                             p, partner[p].occupied(d), d));

    // Second preset sets the agreed start cycle
    set_domain(d, 4'hF, mirror_cycle_base(d) + 500);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].sequence_drop[d] = 0;
      partner[p].hold[d]          = 0;
      partner[p].stamp_on_queue   = 0;
    end
    reg_check(REG_SEQ_ERR, 0, "SEQ_ERR after the second preset");
    set_active(others | (ND'(1) << d));
    for (int p = 0; p < PORTS; p++) begin
      feed_partner(p, d, 5);
      feed_lane(p, p, d, 5);
    end
    wait_quiet(1500);
    reg_check(cycle_addr(d), (mirror_cycle_base(d) + 505) & 16'hFFFF, $sformatf("CYCLE[%0d] after the restart", d));
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_SEQ_ERR);
  endtask

  function automatic int mirror_cycle_base(int d);
    return 1000 * (d + 1);
  endfunction

  // Domain d from port p alone. Its first cycle is popped but waits at a
  // stalled fab_out lane when the partner retrains. The slot is still
  // delivered, and its freeing returns no credit to the new link.
  task automatic popped_slot_reset(int p, int d);
    logic [ND-1:0] others;
    int            lane;

    others = mirror_dom_active[ND-1:0] & ~(ND'(1) << d);
    lane   = int'(mirror_lane_map[2*p +: 2]);
    set_active(others);
    set_domain(d, 4'(1 << p), 7700);
    set_active(others | (ND'(1) << d));
    sink[lane].held_low = 1;
    feed_partner(p, d, 3);
    core_cycles(80);
    if (model.undelivered[d] != 1 || model.held[p][d].size() != 2)
      model.fail($sformatf("domain %0d: %0d deliveries owed and %0d cycles held, 1 and 2 expected",
                           d, model.undelivered[d], model.held[p][d].size()));
    partner[p].retrain();
    link_downs[p]++;
    core_cycles(10);
    wait_links(4'(1 << p), 1500);
    core_cycles(40);
    if (model.undelivered[d] != 1)
      model.fail($sformatf("domain %0d delivered while its lane was held", d));
    sink[lane].held_low = 0;
    wait_quiet(800);
    if (partner[p].ctu_credits[d] != 0)
      model.fail($sformatf("port %0d returned %0d credits of domain %0d to the new link for slots of the old one",
                           p, partner[p].ctu_credits[d], d));
    restart_domain(d, 7800);
    set_active(others);
    set_domain(d, 4'hF, 7900);
    set_active(others | (ND'(1) << d));
    for (int q = 0; q < PORTS; q++)
      feed_partner(q, d, 2);
    wait_quiet(800);
  endtask

  // A packet granted around the cycle in which port p reloads its credits.
  // The partner holds SPD - 1 slots, so the grant takes the last credit of
  // the old link. Whatever is dropped or lost, the new link must never carry
  // more than a window.
  task automatic reload_grants(int p, int d);
    logic [ND-1:0] others;
    longint        reload;
    int            lost;
    int            lane;

    lane   = (p + 2) % LANES;
    others = mirror_dom_active[ND-1:0] & ~(ND'(1) << d);
    set_active(others);
    for (int offset = 0; offset < 8; offset++) begin
      set_domain(d, 4'hF, 8000 + 100 * offset);
      partner[p].hold[d] = 1;
      feed_lane(lane, p, d, SPD - 1);
      core_cycles(4 * SPD + 40);
      partner[p].retrain();
      link_downs[p]++;
      reload = now;
      core_cycles(offset);
      feed_lane(lane, p, d, 1);
      core_cycles(10);
      wait_links(4'(1 << p), 1500);
      core_cycles(60);
      lost = model.forgive_tx(p, d, reload + 40);
      if (lost > 1)
        model.fail($sformatf("%0d packets of domain %0d for port %0d lost at the reload, one at most", lost, d, p));

      // A window of the new link, and nothing beyond it
      set_domain(d, 4'hF, 8050 + 100 * offset);
      feed_lane(lane, p, d, SPD + 1);
      core_cycles(4 * SPD + 80);
      if (partner[p].occupied(d) != SPD || source[lane].queue.size() != 1)
        model.fail($sformatf("reload %0d: partner %0d holds %0d packets of domain %0d and lane %0d %0d, %0d and 1 expected",
                             offset, p, partner[p].occupied(d), d, lane, source[lane].queue.size(), SPD));
      partner[p].hold[d] = 0;
      wait_quiet(1000);
    end
    set_domain(d, 4'hF, 9000);
    set_active(others | (ND'(1) << d));
  endtask

  task automatic run_restart();
    start_up();
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, mirror_cycle_base(d));
    set_active('1);
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < ND; d++)
        feed_partner(p, d, 2);
    wait_quiet(800);

    two_preset_restart(1);
    popped_slot_reset(2, 0);
    reload_grants(1, ND - 1);

    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    check_counters();
  endtask

  // ==========================================================================
  // Run: credit_wrap
  // ==========================================================================
  int wrap_orders [2] = '{0, 0};

  // Port p holds SPD slots of domain d, one of them popped but not yet read
  // because releases of the three other domains fill its stalled fab_out lane,
  // when a preset discards the other SPD - 1. The lane is let go at an
  // offset from the start of the PRESET write, so the popped slot can be
  // freed before the return of the discard has left. No return may then
  // cover more than 15 slots.
  task automatic discard_with_popped(int p, int d, int offset);
    logic [ND-1:0] others;
    int            lane;
    int            logged;
    int            count;
    int            taken;

    others = mirror_dom_active[ND-1:0] & ~(ND'(1) << d);
    lane   = int'(mirror_lane_map[2*p +: 2]);
    set_active(others);
    set_domain(d, 4'(1 << p), 6000 + 100 * offset);
    set_active(others | (ND'(1) << d));
    sink[lane].held_low = 1;
    for (int k = 1; k < 4; k++)
      feed_partner(p, (d + k) % 4, 1);
    core_cycles(40);
    feed_partner(p, d, SPD);
    core_cycles(4 * SPD + 60);
    if (model.undelivered[d] != 1 || model.held[p][d].size() != SPD - 1)
      model.fail($sformatf("offset %0d: domain %0d owes %0d deliveries and port %0d holds %0d cycles, 1 and %0d expected",
                           offset, d, model.undelivered[d], p, model.held[p][d].size(), SPD - 1));

    set_active(others);
    logged    = partner[p].credit_log[d].size();
    count     = partner[p].last_count[d];
    taken     = sink[lane].taken;
    feed_lane((p + 1) % LANES, p, (d + 1) % 4, 12);
    pclk_cycles(1);
    core_cycles(1);
    fork
      set_domain(d, 4'(1 << p), 6050 + 100 * offset);
      begin
        core_cycles(offset);
        sink[lane].held_low = 0;
        while (sink[lane].taken < taken + 16)
          core_cycles(1);
      end
    join
    wait_quiet(800);

    if (partner[p].credit[d] != SPD)
      model.fail($sformatf("offset %0d: partner %0d holds %0d credits of domain %0d after the discard, %0d expected",
                           offset, p, partner[p].credit[d], d, SPD));
    // Either order of the popped slot and the discard, each return below 16
    if (SPD == 16) begin
      int first;
      int second;
      if (partner[p].credit_log[d].size() != logged + 2) begin
        model.fail($sformatf("offset %0d: port %0d returned the discard and the popped slot of domain %0d in %0d returns, 2 expected",
                             offset, p, d, partner[p].credit_log[d].size() - logged));
      end else begin
        first  = int'(partner[p].credit_log[d][logged] - count) & 15;
        second = int'(partner[p].credit_log[d][logged + 1] - partner[p].credit_log[d][logged]) & 15;
        if (!((first == 15 && second == 1) || (first == 1 && second == 15)))
          model.fail($sformatf("offset %0d: port %0d returned %0d and then %0d slots of domain %0d, 15 and 1 expected in either order",
                               offset, p, first, second, d));
        else
          wrap_orders[first == 15]++;
      end
    end
    set_active(others | (ND'(1) << d));
  endtask

  // Port p sends back to back, so its credit returns leave one per header,
  // while it frees slots of domains 0 to 3 by releases, one every four
  // cycles, and drops domain x after a skipped cycle, a free every four
  // cycles through the drop path. The return queue then holds all four
  // domains, and each drop of x puts its return back at the tail, where a
  // release of x can free its slot again. The dropped domain and the start
  // of the drops change each round to vary that phase.
  task automatic full_return_queue(int p, int round);
    int            x;
    int            base;
    logic [ND-1:0] four;
    logic [ND-1:0] others;

    x      = round % 4;
    base   = 3000 + 200 * round;
    four   = ND'(4'hF);
    others = mirror_dom_active[ND-1:0] & ~four;
    set_active(others);
    for (int d = 0; d < 4; d++)
      set_domain(d, 4'(1 << p), base + 50 * d);
    for (int d = 0; d < 4; d++)
      feed_partner(p, d, 8);
    core_cycles(4 * 32 + 40);

    partner[p].tx_cycle[x] = (partner[p].tx_cycle[x] + 1) & 16'hFFFF;
    feed_lane(p, p, (x + 1) % 4, 60);
    set_active(others | four);
    core_cycles(round);
    feed_partner(p, x, 32);
    wait_quiet(1500);
    reg_check(REG_SEQ_ERR, 32'(1 << x), $sformatf("SEQ_ERR after a skipped cycle of domain %0d at port %0d", x, p));
    reg_write(REG_IRQ_STATUS, IRQ_ALL);

    set_active(others);
    for (int d = 0; d < 4; d++)
      set_domain(d, 4'hF, base + 100 + d);
    set_active(others | four);
  endtask

  task automatic run_credit_wrap();
    start_up();
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'b0010, 500 * d);
    set_active('1);

    // Preset discard with a popped slot waiting. The write starts at a
    // fixed phase of apb_pclk, so the free moves one cycle per offset, and a
    // sweep that sees both orders has freed the slot once between the
    // discard and the departure of its return.
    for (int offset = 4; offset < 32; offset++)
      discard_with_popped(1, 2, offset);
    $display("popped slot returned first at %0d offsets, after the discard at %0d", wrap_orders[0], wrap_orders[1]);
    if (SPD == 16 && (wrap_orders[0] == 0 || wrap_orders[1] == 0))
      model.fail("the offsets did not move the popped slot's free across the discard");

    // Return queue full
    for (int round = 0; round < 8; round++)
      full_return_queue(2, round);

    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < ND; d++)
        feed_partner(p, d, 2);
    wait_quiet(1000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: credit_split
  // ==========================================================================
  // Port p holds SPD - 1 slots of domain d when a preset discards them. The
  // port sends back to back, so the return of the discard waits for a header.
  // A packet of d stamped wrong for both the old and the new cycle is queued
  // at the partner at an offset from the start of the PRESET write, and the
  // drop must not add its credit to that waiting return, which would then
  // cover 16 slots and read as none. The phase moves the headers against
  // the write.
  task automatic discard_with_drop(int p, int d, int offset, int phase);
    logic [ND-1:0] others;
    int            base;
    bit            stamping;

    others = mirror_dom_active[ND-1:0] & ~(ND'(1) << d);
    base   = 4000 + 100 * offset + 10 * phase;
    set_active(others);
    set_domain(d, 4'(1 << p), base);
    feed_partner(p, d, SPD - 1);
    core_cycles(4 * SPD + 60);
    if (model.held[p][d].size() != SPD - 1)
      model.fail($sformatf("offset %0d: port %0d holds %0d cycles of domain %0d, %0d expected",
                           offset, p, model.held[p][d].size(), d, SPD - 1));

    pclk_cycles(1);
    core_cycles(1 + phase);
    feed_lane((p + 1) % LANES, p, (d + 1) % 4, 30);
    pclk_cycles(1);
    core_cycles(1);
    fork
      set_domain(d, 4'(1 << p), base + 50);
      begin
        core_cycles(offset);
        stamping                  = partner[p].stamp_on_queue;
        partner[p].stamp_on_queue = 1;
        partner[p].tx_cycle[d]    = (base + 30) & 16'hFFFF;
        partner[p].queue_packet(d);
        partner[p].stamp_on_queue = stamping;
      end
    join
    wait_quiet(1000);

    if (partner[p].credit[d] != SPD)
      model.fail($sformatf("offset %0d phase %0d: partner %0d holds %0d credits of domain %0d after the discard and the drop, %0d expected",
                           offset, phase, p, partner[p].credit[d], d, SPD));
    set_domain(d, 4'(1 << p), base + 80);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    set_active(others | (ND'(1) << d));
  endtask

  task automatic run_credit_split();
    start_up();
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'b0010, 500 * d);
    set_active('1);

    // Drop while the return of a discard waits, two header phases
    for (int phase = 0; phase < 4; phase += 2)
      for (int offset = 14; offset < 26; offset++)
        discard_with_drop(0, 2, offset, phase);

    // Popped slot and discard of domain 1, both orders
    set_active('0);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'b0010, 600 + 500 * d);
    set_active('1);
    wrap_orders = '{0, 0};
    for (int offset = 8; offset < 24; offset++)
      discard_with_popped(1, 1, offset);
    $display("domain 1: popped slot returned first at %0d offsets, after the discard at %0d", wrap_orders[0], wrap_orders[1]);
    if (SPD == 16 && (wrap_orders[0] == 0 || wrap_orders[1] == 0))
      model.fail("the offsets did not move the popped slot's free of domain 1 across the discard");

    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < ND; d++)
        feed_partner(p, d, 2);
    wait_quiet(1000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: beat_index
  // ==========================================================================
  // Index fields of the four beats in the order in which they move: indices
  // skipped, repeated and out of order, a 0 in mid-packet and a 3 early
  int wrong_order [12][4] = '{'{0, 1, 3, 3}, '{0, 2, 2, 3}, '{0, 1, 1, 3}, '{0, 2, 1, 3},
                              '{0, 1, 0, 3}, '{0, 0, 2, 3}, '{0, 3, 2, 1}, '{0, 1, 3, 2},
                              '{1, 2, 3, 0}, '{0, 1, 2, 2}, '{3, 0, 1, 2}, '{0, 0, 0, 0}};

  // Every order on every lane, each packet followed on its lane by a good
  // one of the same port and domain, with receive traffic beside them
  task automatic wrong_orders_on_lanes();
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 12; i++) begin
        source[l].push_order((l + i) % PORTS, (l + 2 * i) % ND, wrong_order[i]);
        source[l].push((l + i) % PORTS, (l + 2 * i) % ND);
      end
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < ND; d++)
        feed_partner(p, d, 3);
    wait_quiet(3000);
  endtask

  // Two to four lanes hold packets for port p from the same cycle, the one
  // at place wrong among them with a wrong order, and each lane then sends
  // a good packet. A lane left over sends a packet of domain ND to the same
  // port, whose error is counted beside the wrong order.
  task automatic wrong_beside_others(int p, int first, int lanes, int wrong, bit same_domain, int order);
    int     taken [LANES];
    longint start;
    for (int l = 0; l < LANES; l++)
      taken[l] = source[l].first_beats.size();
    for (int j = 0; j < lanes; j++) begin
      int l = (first + j) % LANES;
      int d = same_domain ? p % ND : (p + j) % ND;
      if (j == wrong)
        source[l].push_order(p, d, wrong_order[order]);
      else
        source[l].push(p, d);
      source[l].push(p, d);
    end
    if (lanes < LANES && ND < 16)
      source[(first + lanes) % LANES].push(p, ND);
    wait_quiet(800);
    start = source[first].first_beats[taken[first]];
    for (int j = 1; j < lanes; j++) begin
      int l = (first + j) % LANES;
      if (source[l].first_beats[taken[l]] != start)
        model.fail($sformatf("beats 0 of lanes %0d and %0d moved in cycles %0d and %0d, the same cycle intended",
                             first, l, start, source[l].first_beats[taken[l]]));
    end
  endtask

  // Port p holds no slot of domain d at the partner, and SPD wrong packets
  // come before SPD + 1 good ones. Each wrong packet gives its credit back,
  // so a full window still leaves and one packet waits.
  task automatic window_after_wrong(int p, int d, int lane);
    partner[p].hold[d] = 1;
    for (int i = 0; i < SPD; i++)
      source[lane].push_order(p, d, wrong_order[(i + p) % 12]);
    feed_lane(lane, p, d, SPD + 1);
    core_cycles(8 * SPD + 160);
    if (partner[p].occupied(d) != SPD || source[lane].queue.size() != 1)
      model.fail($sformatf("after %0d wrong packets partner %0d holds %0d packets of domain %0d and lane %0d %0d, %0d and 1 expected",
                           SPD, p, partner[p].occupied(d), d, lane, source[lane].queue.size(), SPD));
    partner[p].hold[d] = 0;
    wait_quiet(1500);
  endtask

  // The wrong packet takes the port's last credit of domain d, and the good
  // one behind it on the lane needs that credit back. It is granted within
  // 8 cycles of the wrong packet's fourth beat, so its own fourth beat
  // moves within 11.
  task automatic credit_back_in_time(int p, int d, int lane, int order);
    int taken;
    int waited;
    partner[p].hold[d] = 1;
    feed_lane(lane, p, d, SPD - 1);
    core_cycles(4 * SPD + 60);
    if (partner[p].occupied(d) != SPD - 1)
      model.fail($sformatf("partner %0d holds %0d packets of domain %0d, %0d expected", p, partner[p].occupied(d), d, SPD - 1));
    taken = source[lane].last_beats.size();
    source[lane].push_order(p, d, wrong_order[order]);
    source[lane].push(p, d);
    waited = 0;
    while (source[lane].last_beats.size() < taken + 2 && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    if (source[lane].last_beats.size() < taken + 2)
      model.fail($sformatf("lane %0d took %0d of a wrong and a good packet for port %0d domain %0d, with one credit left",
                           lane, source[lane].last_beats.size() - taken, p, d));
    else if (source[lane].last_beats[taken + 1] - source[lane].last_beats[taken] > 11)
      model.fail($sformatf("lane %0d took the last beats of a wrong packet and the good one behind it in cycles %0d and %0d, 11 apart at most",
                           lane, source[lane].last_beats[taken], source[lane].last_beats[taken + 1]));
    partner[p].hold[d] = 0;
    wait_quiet(1000);
  endtask

  task automatic run_beat_index();
    logic [31:0] data;
    int          wrong_total;
    int          gaps;

    start_up();
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FAB_ERR);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 400 * d + 11);
    set_active('1);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].accept_gaps = 1;
      partner[p].gap_cycles  = 0;
    end

    wrong_orders_on_lanes();
    for (int round = 0; round < 2; round++)
      for (int lanes = 2; lanes <= LANES; lanes++)
        for (int wrong = 0; wrong < lanes; wrong++)
          wrong_beside_others((lanes + wrong + round) % PORTS, (wrong + 2 * round) % LANES, lanes, wrong,
                              (wrong + round) % 2 == 0, (4 * lanes + wrong + round) % 12);
    for (int l = 0; l < LANES; l++)
      window_after_wrong((l + 2) % PORTS, (l + 1) % ND, l);
    for (int l = 0; l < LANES; l++)
      credit_back_in_time((l + 1) % PORTS, (l + 3) % ND, l, 3 * l);

    // Each wrong packet left a gap of one cycle before a later good packet
    wrong_total = 0;
    gaps        = 0;
    for (int p = 0; p < PORTS; p++) begin
      wrong_total += model.wrong_orders[p];
      gaps        += partner[p].gap_cycles;
      partner[p].accept_gaps = 0;
    end
    $display("%0d packets with wrong beat indices, %0d cycles missing at the partners", wrong_total, gaps);
    if (gaps != wrong_total)
      model.fail($sformatf("the partners miss %0d cycles after %0d packets with wrong beat indices", gaps, wrong_total));

    reg_read(REG_IRQ_STATUS, data);
    if (data != 32'h1 << IRQ_FAB_ERR)
      model.fail($sformatf("IRQ_STATUS reads %h after wrong beat indices, FAB_ERR alone expected", data));
    wait_irq(1'b1, 6);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_FAB_ERR);
    wait_irq(1'b0, 6);
    check_counters();
  endtask

  // ==========================================================================
  // Run: discard
  // ==========================================================================
  typedef enum int {FLUSH_RETRAIN, FLUSH_PARTNER, FLUSH_ERROR} flush_kind_t;

  task automatic check_seq_irq(bit expected, string what);
    logic [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_SEQ_ERR] !== expected)
      model.fail($sformatf("%s: IRQ_STATUS reads %h, SEQ_ERR bit %0b expected", what, data, expected));
  endtask

  task automatic check_seq_state(int p, string what);
    reg_check(REG_SEQ_ERR, 32'(model.seq_err), $sformatf("%s: SEQ_ERR", what));
    reg_check(count_addr(p, COUNT_SEQ_ERR), model.seq_error_count[p], $sformatf("%s: COUNT[%0d][5]", what, p));
  endtask

  // Port p is flushed while it holds, behind a stalled fab_out lane, two
  // slots of a behind a popped one, a popped slot of b and two slots of c
  // that wait for port q, and nothing of e. The flush stops a and c. The
  // partner and the fabric then send on, and the later cycles of a and c
  // must not reach fab_out before software restarts them.
  task automatic discard_case(flush_kind_t kind, int p);
    int            a;
    int            b;
    int            c;
    int            e;
    int            q;
    int            lane;
    int            base;
    int            counted;
    logic [ND-1:0] four;
    logic [ND-1:0] stops;
    logic [31:0]   data;
    string         what;

    a     = p % 4;
    b     = (p + 1) % 4;
    c     = (p + 2) % 4;
    e     = (p + 3) % 4;
    q     = (p + 1) % PORTS;
    lane  = int'(mirror_lane_map[2*p +: 2]);
    base  = 1000 * (int'(kind) + 1) + 100 * p;
    four  = ND'(4'hF);
    stops = (ND'(1) << a) | (ND'(1) << c);
    what  = $sformatf("flush of port %0d by %s", p, kind == FLUSH_RETRAIN ? "RETRAIN"
                      : kind == FLUSH_PARTNER ? "a partner reset" : "training in Error");

    set_active('0);
    set_domain(a, 4'(1 << p), base);
    set_domain(b, 4'(1 << p), base + 10);
    set_domain(c, 4'((1 << p) | (1 << q)), base + 20);
    set_domain(e, 4'(1 << p), base + 30);
    set_active(four);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);

    sink[lane].held_low = 1;
    feed_partner(p, a, 3);
    feed_partner(p, b, 1);
    feed_partner(p, c, 2);
    for (int l = 0; l < LANES; l++)
      feed_lane(l, (p + 1 + l % 3) % PORTS, l % 4, 12);
    core_cycles(100);
    if (model.undelivered[a] != 1 || model.held[p][a].size() != 2 || model.undelivered[b] != 1
        || model.held[p][b].size() != 0 || model.held[p][c].size() != 2)
      model.fail($sformatf("%s: port holds %0d, %0d and %0d cycles of domains %0d, %0d and %0d, 2, 0 and 2 expected",
                           what, model.held[p][a].size(), model.held[p][b].size(), model.held[p][c].size(), a, b, c));
    counted = model.seq_error_count[p];
    partner[p].send_enable = 0;

    case (kind)
      FLUSH_RETRAIN:
        reg_write(REG_RETRAIN, 32'(1 << p));
      FLUSH_PARTNER: begin
        partner[p].retrain();
        link_downs[p]++;
      end
      default: begin
        // The link error keeps the slots, and the partner's training in
        // Error flushes them
        partner[p].inject     = INJECT_FLIT_TYPE;
        partner[p].inject_arg = 5;
        link_errors[p]++;
        core_cycles(60);
        reg_read(REG_STATUS, data);
        if (data[4 + p] !== 1'b1)
          model.fail($sformatf("%s: STATUS reads %h, port %0d in Error expected", what, data, p));
        check_seq_state(p, {what, " before the training"});
        check_seq_irq(1'b0, {what, " before the training"});
        partner[p].retrain();
        link_downs[p]++;
      end
    endcase
    wait_links(4'(1 << p), 1500);

    if (model.seq_err != stops || model.seq_error_count[p] != counted + 1)
      model.fail($sformatf("%s: the model stops domains %b and counts %0d, %b and %0d expected",
                           what, model.seq_err, model.seq_error_count[p] - counted, stops, 1));
    check_seq_state(p, what);
    check_seq_irq(1'b1, what);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_SEQ_ERR);

    // The partner and the fabric send on
    partner[p].send_enable = 1;
    feed_partner(p, a, 2);
    feed_partner(p, b, 1);
    feed_partner(p, c, 2);
    feed_partner(p, e, 2);
    for (int l = 0; l < LANES; l++)
      feed_lane(l, p, l % 4, 3);
    core_cycles(150);
    sink[lane].held_low = 0;
    wait_quiet(1500);
    reg_check(cycle_addr(a), base + 1, $sformatf("%s: CYCLE[%0d] of a stopped domain", what, a));
    reg_check(cycle_addr(b), base + 12, $sformatf("%s: CYCLE[%0d]", what, b));
    reg_check(cycle_addr(c), base + 20, $sformatf("%s: CYCLE[%0d] of a stopped domain", what, c));
    reg_check(cycle_addr(e), base + 32, $sformatf("%s: CYCLE[%0d]", what, e));
    check_seq_state(p, {what, " after the traffic"});
    check_seq_irq(1'b0, {what, " after the traffic"});

    // Restart: stop, preset far on every device, preset the start cycle
    set_active(four & ~stops);
    set_domain(a, 4'(1 << p), base + 30000);
    set_domain(c, 4'((1 << p) | (1 << q)), base + 30000);
    wait_quiet(800);
    set_domain(a, 4'(1 << p), base + 500);
    set_domain(c, 4'((1 << p) | (1 << q)), base + 520);
    reg_check(REG_SEQ_ERR, 0, $sformatf("%s: SEQ_ERR after the restart", what));
    set_active(four);
    feed_partner(p, a, 3);
    feed_partner(p, c, 3);
    feed_partner(q, c, 3);
    wait_quiet(1000);
    reg_check(cycle_addr(a), base + 503, $sformatf("%s: CYCLE[%0d] after the restart", what, a));
    reg_check(cycle_addr(c), base + 523, $sformatf("%s: CYCLE[%0d] after the restart", what, c));
    check_seq_state(p, {what, " after the restart"});
  endtask

  // A preset discards the queued slots of its domain and stops nothing
  task automatic discard_by_preset(int p);
    int a;
    int lane;
    int counted;

    a    = p % 4;
    lane = int'(mirror_lane_map[2*p +: 2]);
    set_active('0);
    set_domain(a, 4'(1 << p), 5000 + 100 * p);
    set_active(ND'(1) << a);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    sink[lane].held_low = 1;
    feed_partner(p, a, 3);
    core_cycles(100);
    if (model.undelivered[a] != 1 || model.held[p][a].size() != 2)
      model.fail($sformatf("preset of domain %0d: port %0d holds %0d cycles behind a popped one, 2 expected",
                           a, p, model.held[p][a].size()));
    counted = model.seq_error_count[p];
    set_active('0);
    set_domain(a, 4'(1 << p), 5050 + 100 * p);
    sink[lane].held_low = 0;
    wait_quiet(800);
    if (model.seq_error_count[p] != counted)
      model.fail("the model counts a sequence error for a preset");
    check_seq_state(p, $sformatf("preset of domain %0d at port %0d", a, p));
    check_seq_irq(1'b0, $sformatf("preset of domain %0d at port %0d", a, p));
    set_active(ND'(1) << a);
    feed_partner(p, a, 2);
    wait_quiet(800);
    reg_check(cycle_addr(a), 5052 + 100 * p, $sformatf("CYCLE[%0d] after the preset's discard", a));
  endtask

  // Each task is called from one place, since the simulator expands a task
  // at every call
  task automatic run_discard();
    flush_kind_t kinds [6] = '{FLUSH_RETRAIN, FLUSH_PARTNER, FLUSH_ERROR, FLUSH_PARTNER, FLUSH_RETRAIN, FLUSH_ERROR};
    int          ports [6] = '{0, 1, 2, 3, 2, 1};

    start_up();
    for (int p = 0; p < PORTS; p++)
      partner[p].align_delay = 24;
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    for (int i = 0; i < 6; i++)
      discard_case(kinds[i], ports[i]);
    for (int p = 3; p < 5; p++)
      discard_by_preset(p % PORTS);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    check_counters();
  endtask

  // ==========================================================================
  // Run: flush_order
  // ==========================================================================
  // The partner of port p sends one packet of x, expected from p alone with
  // the lane ready, and then trains, gap cycles after the packet's first
  // flit plus three. The slot is either popped first and delivered (3),
  // released and then emptied by the flush (2), discarded after its write
  // (1) or cut off in its check or write (0), and its domain is stopped in
  // all but the first. A packet cut off is not counted as received.
  task automatic pop_at_flush(int p, int x, int gap, output int outcome);
    int          released;
    int          emptied;
    int          waited;
    logic [31:0] data;
    string       what;

    what     = $sformatf("pop at a flush of port %0d, gap %0d", p, gap);
    released = model.release_log.size();
    emptied  = model.emptied_pops;
    partner[p].queue_packet(x);
    waited = 0;
    while (partner[p].tx_flit != 1 && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(gap);
    partner[p].retrain();
    link_downs[p]++;
    core_cycles(10);
    wait_links(4'(1 << p), 1500);
    core_cycles(20);
    if (model.release_log.size() == released) begin
      outcome = 1;
      if (!model.seq_err[x])
        model.fail($sformatf("%s: domain %0d neither delivered nor stopped", what, x));
      reg_read(count_addr(p, COUNT_RX), data);
      if (data == model.rx_count[p] - 1) begin
        outcome = 0;
        model.rx_count[p]--;
      end
    end else if (model.emptied_pops != emptied) begin
      outcome = 2;
      if (!model.seq_err[x])
        model.fail($sformatf("%s: domain %0d emptied and not stopped", what, x));
    end else begin
      outcome = 3;
      if (model.seq_err[x])
        model.fail($sformatf("%s: domain %0d delivered and stopped", what, x));
    end
    check_seq_state(p, what);
    check_seq_irq(model.seq_err[x], what);
    reg_check(count_addr(p, COUNT_RX), model.rx_count[p], $sformatf("%s: COUNT[%0d][0]", what, p));
    reg_check(count_addr(p, COUNT_UNCORR), model.uncorrectable_count[p], $sformatf("%s: COUNT[%0d][4]", what, p));
    reg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_UNCORR] !== (outcome == 2))
      model.fail($sformatf("%s: IRQ_STATUS reads %h, UNCORR %0b expected", what, data, outcome == 2));
    if (model.seq_err[x])
      restart_domain(x, 600 + 20 * gap);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    wait_quiet(600);
  endtask

  // The last packet of y before the partner's training carries a skipped
  // cycle, so y is stopped and one sequence error counted. With other set,
  // port p also holds a slot of v, expected from p and q and inactive, which
  // the flush discards, and that counts a second one.
  task automatic sequence_error_at_flush(int p, int y, int v, bit other, int gap);
    int          waited;
    int          counted;
    logic [3:0]  pair;
    string       what;

    what    = $sformatf("sequence error at a flush of port %0d, gap %0d%s", p, gap, other ? " with a slot of another domain" : "");
    pair    = 4'((1 << p) | (1 << ((p + 1) % PORTS)));
    if (other) begin
      set_domain(v, pair, 800 + 20 * gap);
      feed_partner(p, v, 1);
      core_cycles(40);
    end
    counted = model.seq_error_count[p];
    partner[p].tx_cycle[y] = (partner[p].tx_cycle[y] + 1) & 16'hFFFF;
    partner[p].queue_packet(y);
    waited = 0;
    while (partner[p].tx_flit != 1 && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(gap);
    partner[p].retrain();
    link_downs[p]++;
    core_cycles(10);
    wait_links(4'(1 << p), 1500);
    core_cycles(20);
    if (model.seq_err != ((ND'(1) << y) | (ND'(other) << v)) || model.seq_error_count[p] != counted + 1 + int'(other))
      model.fail($sformatf("%s: the model stops %b and counts %0d", what, model.seq_err, model.seq_error_count[p] - counted));
    check_seq_state(p, what);
    check_seq_irq(1'b1, what);
    restart_domain(y, 700 + 20 * gap);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    wait_quiet(600);
  endtask

  // A RETRAIN write of port p, which can meet a packet's check in any
  // cycle. The partner queues one packet of y, inactive, at an offset from
  // the start of the write, while port p holds a slot of v, expected from p
  // and q and inactive, which the flush discards. The outcome is read once the traffic
  // has settled:
  //   0  y stopped, two sequence errors: checked before the flush, with a
  //      skipped cycle
  //   1  y stopped, one sequence error: written before the flush, or checked
  //      in its cycle, where a skipped cycle counts one in all and a good
  //      packet is not written, so not counted in COUNT[P][0]
  //   2  y runs on, one sequence error: arrived after the flush and dropped
  //      in Down, so a good packet is not counted in COUNT[P][0]
  // The model checks every packet that arrives, so it is set to the outcome
  // where the cycle of the flush decides. A packet that the partner starts
  // only after the link has come up again is checked as usual (-1).
  task automatic packet_at_retrain(int p, int y, int v, int offset, bit skipped, output int outcome);
    int          counted;
    bit          late;
    logic [31:0] count;
    logic [31:0] received;
    logic [31:0] seq_err;
    logic [3:0]  pair;
    string       what;

    what = $sformatf("packet %sat a RETRAIN of port %0d, offset %0d", skipped ? "with a skipped cycle " : "", p, offset);
    pair = 4'((1 << p) | (1 << ((p + 1) % PORTS)));
    set_domain(v, pair, 900 + 20 * offset);
    feed_partner(p, v, 1);
    core_cycles(40);
    counted = model.seq_error_count[p];
    if (skipped)
      partner[p].tx_cycle[y] = (partner[p].tx_cycle[y] + 1) & 16'hFFFF;
    late = 0;
    pclk_cycles(1);
    core_cycles(1);
    fork
      reg_write(REG_RETRAIN, 32'(1 << p));
      begin
        core_cycles(offset);
        partner[p].queue_packet(y);
        while (partner[p].tx_queue.size() != 0 && partner[p].state == LINK_UP)
          core_cycles(1);
        late = partner[p].tx_queue.size() != 0;
      end
    join
    core_cycles(10);
    wait_links(4'(1 << p), 1500);
    wait_quiet(800);
    reg_read(count_addr(p, COUNT_SEQ_ERR), count);
    reg_read(REG_SEQ_ERR, seq_err);
    outcome = 3;
    if (seq_err[y] && count == counted + 2)
      outcome = 0;
    else if (seq_err[y] && count == counted + 1)
      outcome = 1;
    else if (!seq_err[y] && count == counted + 1)
      outcome = 2;
    if (!seq_err[v])
      model.fail($sformatf("%s: SEQ_ERR reads %h, domain %0d stopped by the flush expected", what, seq_err, v));
    if (late) begin
      outcome = -1;
    end else if (outcome == 3 || (!skipped && outcome == 0)) begin
      model.fail($sformatf("%s: SEQ_ERR reads %h and COUNT[%0d][5] counted %0d", what, seq_err, p, count - counted));
    end else if (model.seq_err[y]) begin
      if (!skipped && outcome == 1) begin
        reg_read(count_addr(p, COUNT_RX), received);
        if (received == model.rx_count[p] - 1)
          model.rx_count[p]--;
      end
      model.seq_error_count[p] = counted + ((skipped && outcome == 0) ? 2 : 1);
      if (outcome == 2) begin
        model.seq_err[y]      = 0;
        model.seq_stop[p][y]  = 0;
        model.rx_expect[p][y] = (partner[p].tx_cycle[y] - 1) & 16'hFFFF;
        if (!skipped)
          model.rx_count[p]--;
      end
    end
    $display("%s: SEQ_ERR %h, %0d sequence errors counted, outcome %0d", what, seq_err, count - counted, outcome);
    check_seq_state(p, what);
    reg_check(count_addr(p, COUNT_RX), model.rx_count[p], $sformatf("%s: COUNT[%0d][0]", what, p));
    set_domain(y, 4'(1 << p), 1100 + 20 * offset);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    wait_quiet(600);
  endtask

  // Port p holds two slots of z and two of w, both expected from p and q
  // and inactive, when the partner trains at an offset from the start of a
  // PRESET write of z. Whichever comes first, or both in one cycle, w is
  // stopped and z is not. The partners then send z from its preset cycle,
  // which port p must hold.
  task automatic preset_at_flush(int p, int z, int w, int offset);
    int         q;
    int         counted;
    int         start;
    logic [3:0] pair;
    string      what;

    q     = (p + 1) % PORTS;
    pair  = 4'((1 << p) | (1 << q));
    start = 3000 + 10 * offset;
    what  = $sformatf("preset at a flush of port %0d, offset %0d", p, offset);
    set_domain(w, pair, start - 5);
    feed_partner(p, z, 2);
    feed_partner(p, w, 2);
    core_cycles(60);
    if (model.held[p][z].size() < 2 || model.held[p][w].size() != 2)
      model.fail($sformatf("%s: port holds %0d and %0d cycles of domains %0d and %0d, at least 2 and 2 expected",
                           what, model.held[p][z].size(), model.held[p][w].size(), z, w));
    counted = model.seq_error_count[p];

    pclk_cycles(1);
    core_cycles(1);
    fork
      set_domain(z, pair, start);
      begin
        core_cycles(offset);
        partner[p].retrain();
        link_downs[p]++;
      end
    join
    core_cycles(10);
    wait_links(4'(1 << p), 1500);
    core_cycles(20);
    if (model.seq_err != ND'(1) << w || model.seq_error_count[p] != counted + 1)
      model.fail($sformatf("%s: the model stops %b and counts %0d", what, model.seq_err, model.seq_error_count[p] - counted));
    check_seq_state(p, what);
    check_seq_irq(1'b1, what);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    feed_partner(p, z, 2);
    feed_partner(q, z, 2);
    wait_quiet(800);
    reg_check(cycle_addr(z), start, $sformatf("%s: CYCLE[%0d]", what, z));
  endtask

  task automatic run_flush_order();
    int delivered;
    int emptied;
    int stopped;
    int last;
    int first_dropped;
    int outcome;

    start_up();
    for (int p = 0; p < PORTS; p++)
      partner[p].align_delay = 24;
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'b0001, 500 + 20 * d);
    set_active('1);

    // A later flush can only move the outcome from cut off to discarded to
    // emptied to delivered, and a pop comes two cycles after its release, so
    // at most two gaps give an emptied pop
    delivered = 0;
    emptied   = 0;
    stopped   = 0;
    last      = 0;
    for (int gap = 0; gap < 12; gap++) begin
      pop_at_flush(0, 1, gap, outcome);
      case (outcome)
        0, 1:    stopped++;
        2:       emptied++;
        default: delivered++;
      endcase
      if (outcome < last)
        model.fail($sformatf("pop at a flush, gap %0d: outcome %0d after outcome %0d at a shorter gap", gap, outcome, last));
      last = outcome;
    end
    $display("pop at a flush: delivered at %0d gaps, emptied at %0d, discarded and stopped at %0d", delivered, emptied, stopped);
    if (delivered == 0 || stopped == 0)
      model.fail("the gaps did not move the pop across the flush");
    if (emptied > 2)
      model.fail($sformatf("a pop is emptied at %0d gaps, two at most", emptied));

    // The partner's training follows the packet two cycles after its check
    // at the soonest, and a RETRAIN write meets it in any cycle. The write
    // takes effect about 25 cycles after it starts.
    for (int step = 0; step < 8; step++) begin
      if (step == 4)
        set_active(ND'(4'b0111));
      sequence_error_at_flush(0, 2, 3, step >= 4, step % 4);
    end

    // A good packet is written and discarded up to the offset whose check
    // meets the flush, and dropped in Down after it. A packet with a skipped
    // cycle at that offset counts one sequence error in all, and two before.
    set_active(ND'(4'b0011));
    first_dropped = -1;
    for (int step = 0; step < 20; step++) begin
      int offset = step % 10;
      packet_at_retrain(0, 2, 3, offset + 14, step >= 10, outcome);
      if (step < 10 && first_dropped < 0 && outcome == 2)
        first_dropped = offset;
      else if (step < 10 && first_dropped >= 0 && outcome != 2)
        model.fail($sformatf("a good packet at RETRAIN offset %0d gives outcome %0d after one dropped at offset %0d",
                             offset + 14, outcome, first_dropped + 14));
      if (step == 9 && first_dropped <= 0)
        model.fail("the offsets did not move a good packet's check across the RETRAIN");
      if (step >= 10 && first_dropped > 0 && outcome >= 0
          && outcome != (offset < first_dropped - 1 ? 0 : offset == first_dropped - 1 ? 1 : 2))
        model.fail($sformatf("a packet with a skipped cycle at RETRAIN offset %0d gives outcome %0d, the good packet dropped from offset %0d",
                             offset + 14, outcome, first_dropped + 14));
    end
    check_counters();
  endtask

  task automatic run_flush_preset();
    start_up();
    for (int p = 0; p < PORTS; p++)
      partner[p].align_delay = 24;
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);

    // The write takes effect about 25 cycles after it starts, and the
    // training about 5 after the partner starts it
    for (int offset = 12; offset < 30; offset++)
      preset_at_flush(2, 1, 3, offset);
    set_domain(1, 4'b1100, 9000);
    set_domain(3, 4'b1100, 9100);
    set_active(ND'(4'b1010));
    for (int p = 2; p < PORTS; p++) begin
      feed_partner(p, 1, 3);
      feed_partner(p, 3, 3);
    end
    wait_quiet(800);
    reg_check(cycle_addr(1), 9003, "CYCLE[1] after the preset sweep");
    reg_check(cycle_addr(3), 9103, "CYCLE[3] after the preset sweep");
    check_counters();
  endtask

  // ==========================================================================
  // Run: queue_code
  // ==========================================================================
  // Signals whose entries the queue macros store with the bits of mask
  // inverted (+sram_flip_code), at most three in each half of an entry
  function automatic signals_t coded_signals(packet_t mask);
    signals_t sig = rng.signals();
    for (int k = 0; k < 4; k++)
      for (int half = 0; half < 2; half++) begin
        int places [$];
        for (int b = 0; b < 64; b++)
          if (mask[128 * k + 64 * half + b])
            places.push_back(b);
        if (places.size() > 3)
          model.fail($sformatf("entry %0d half %0d asks for %0d flipped bits, three at most", k, half, places.size()));
        else if (places.size() > 0)
          sig[112 * k + 64 * half +: 48] = coded_word(model.flip_code, places, sig[112 * k + 64 * half +: 48]);
      end
    return sig;
  endfunction

  // Classes of three or more flipped bits in one entry
  typedef enum int {
    ODD_NAMES_SIGNAL, ODD_NAMES_CHECK, ODD_ZERO, ODD_NAMES_TAG, ODD_WITH_TAG, ODD_FIVE,
    EVEN_FOUR, EVEN_ZERO, EVEN_ZERO_TAG, EVEN_ZERO_PARITY, EVEN_SIX, EVEN_SIX_ZERO
  } upset_class_t;

  function automatic int class_bits(upset_class_t kind);
    case (kind)
      ODD_FIVE:                return 5;
      EVEN_FOUR, EVEN_ZERO,
      EVEN_ZERO_TAG,
      EVEN_ZERO_PARITY:        return 4;
      EVEN_SIX, EVEN_SIX_ZERO: return 6;
      default:                 return 3;
    endcase
  endfunction

  function automatic bit class_fits(upset_class_t kind, logic [127:0] flips);
    int syndrome = entry_syndrome(flips);
    int named    = entry_bit_at(syndrome);
    int tags     = $countones(flips[119:112]);
    case (kind)
      ODD_NAMES_SIGNAL: return syndrome != 0 && named < 112 && !flips[named] && tags == 0;
      ODD_NAMES_CHECK:  return syndrome != 0 && named >= 120 && tags == 0;
      ODD_ZERO:         return syndrome == 0 && tags == 0;
      ODD_NAMES_TAG:    return syndrome != 0 && named >= 112 && named < 120 && tags == 0;
      ODD_WITH_TAG:     return syndrome != 0 && named < 112 && tags == 1;
      ODD_FIVE:         return syndrome != 0 && named < 112 && tags == 0;
      EVEN_FOUR:        return syndrome != 0;
      EVEN_ZERO:        return syndrome == 0 && tags == 0 && !flips[127];
      EVEN_ZERO_TAG:    return syndrome == 0 && tags == 1;
      EVEN_ZERO_PARITY: return syndrome == 0 && tags == 0 && flips[127];
      EVEN_SIX:         return syndrome != 0;
      default:          return syndrome == 0 && tags == 0;
    endcase
  endfunction

  // Random bits of the class, at most three in each half of the entry
  function automatic logic [127:0] class_flips(upset_class_t kind);
    for (int attempt = 0; attempt < 200000; attempt++) begin
      logic [127:0] flips = '0;
      while ($countones(flips) < class_bits(kind))
        flips[rng.below(128)] = 1'b1;
      if ($countones(flips[63:0]) <= 3 && $countones(flips[127:64]) <= 3 && class_fits(kind, flips))
        return flips;
    end
    model.fail($sformatf("no flipped bits of class %s found", kind.name()));
    return '0;
  endfunction

  // Two bits at entry bits first and second
  function automatic logic [127:0] two_bits(int first, int second);
    logic [127:0] flips = '0;
    flips[first]  = 1'b1;
    flips[second] = 1'b1;
    return flips;
  endfunction

  task automatic check_code_counts(string what, logic [3:0] uncorrectable);
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      reg_check(count_addr(p, COUNT_ECC_CORR), model.corrected_count[p], $sformatf("%s: COUNT[%0d][3]", what, p));
      reg_check(count_addr(p, COUNT_UNCORR), model.uncorrectable_count[p], $sformatf("%s: COUNT[%0d][4]", what, p));
      if ((model.uncorrectable_count[p] != 0) != uncorrectable[p])
        model.fail($sformatf("%s: the model counts %0d uncorrectable entries at port %0d", what, model.uncorrectable_count[p], p));
    end
    reg_read(REG_IRQ_STATUS, data);
    if (data[IRQ_UNCORR] !== (uncorrectable != 0))
      model.fail($sformatf("%s: IRQ_STATUS reads %h, UNCORR %0b expected", what, data, uncorrectable != 0));
    if (uncorrectable != 0) begin
      wait_irq(1'b1, 6);
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_UNCORR);
    end
    wait_irq(1'b0, 6);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(count_addr(p, COUNT_ECC_CORR), 32'h0);
      reg_write(count_addr(p, COUNT_UNCORR), 32'h0);
      model.corrected_count[p]     = 0;
      model.uncorrectable_count[p] = 0;
    end
  endtask

  // Four phases, each with its packets and the ports that must count an
  // uncorrectable entry
  function automatic void queue_code_phase(int phase, output string what, output logic [3:0] uncorrectable);
    packet_t      mask;
    logic [127:0] pairs [$];
    case (phase)
      // One bit at each of the 128 places of an entry, one in every entry
      // of 32 packets spread over the ports: signals, tag and check bits
      0: begin
        what          = "single bits";
        uncorrectable = 4'b0000;
        for (int j = 0; j < 32; j++) begin
          mask = '0;
          for (int k = 0; k < 4; k++)
            mask[128 * k + 4 * j + k] = 1'b1;
          partner[j % PORTS].queue_signals(j % PORTS, coded_signals(mask));
        end
      end
      // Two bits of each class: signals in one macro and across both,
      // signal and tag, signal and check bit, tag and check bit, two tag
      // bits, two check bits and check bit 7 with each kind of bit
      1: begin
        what          = "two bits";
        uncorrectable = 4'b1111;
        pairs = '{two_bits(0, 63), two_bits(5, 40), two_bits(64, 111), two_bits(70, 100), two_bits(1, 64), two_bits(63, 111),
                  two_bits(112, 119), two_bits(115, 116), two_bits(120, 121), two_bits(122, 126), two_bits(123, 125),
                  two_bits(127, 10), two_bits(127, 90), two_bits(127, 114), two_bits(127, 120), two_bits(127, 126)};
        for (int i = 0; i < 8; i++) begin
          pairs.push_back(two_bits(13 * i + 3, 112 + i));
          pairs.push_back(two_bits(14 * i + 1, 120 + i));
          pairs.push_back(two_bits(112 + i, 120 + (i + 3) % 8));
        end
        for (int j = 0; j < pairs.size(); j += 4) begin
          mask = '0;
          for (int k = 0; k < 4 && j + k < pairs.size(); k++)
            mask[128 * k +: 128] = pairs[j + k];
          partner[(j / 4) % PORTS].queue_signals((j / 4) % PORTS, coded_signals(mask));
        end
      end
      // Three bits or more, four of each class in one packet
      2: begin
        what          = "three bits or more";
        uncorrectable = 4'b1101;
        for (int c = 0; c <= int'(EVEN_SIX_ZERO); c++) begin
          mask = '0;
          for (int k = 0; k < 4; k++)
            mask[128 * k +: 128] = class_flips(upset_class_t'(c));
          partner[c % PORTS].queue_signals(c % PORTS, coded_signals(mask));
        end
      end
      // A single, a double, a triple and a hidden quadruple in one packet
      default: begin
        what          = "mixed entries";
        uncorrectable = 4'b0010;
        mask = {class_flips(EVEN_ZERO), class_flips(ODD_NAMES_SIGNAL), two_bits(30, 77), 128'h1 << 100};
        partner[1].queue_signals(1, coded_signals(mask));
      end
    endcase
  endfunction

  task automatic run_queue_code();
    string      what;
    logic [3:0] uncorrectable;

    if (!model.code_enabled) begin
      model.fail("the run needs +sram_flip_code");
      return;
    end
    start_up();
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_UNCORR);
    for (int p = 0; p < PORTS; p++)
      set_domain(p, 4'(1 << p), 40 * p + 3);
    set_active(ND'(4'hF));

    for (int phase = 0; phase < 4; phase++) begin
      queue_code_phase(phase, what, uncorrectable);
      wait_quiet(1500);
      if (phase == 0)
        for (int p = 0; p < PORTS; p++)
          if (model.corrected_count[p] != 32)
            model.fail($sformatf("port %0d corrects %0d single bits in the model, 32 placed", p, model.corrected_count[p]));
      check_code_counts(what, uncorrectable);
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: apb_refusal
  // ==========================================================================
  int refusal_edge4_refused = 0;
  int refusal_edge4_taken   = 0;

  // Register, values before and in the reset, and where the effect is read
  task automatic refusal_target(int kind, output logic [11:0] addr, output logic [31:0] first,
                                output logic [31:0] second, output logic [11:0] read_addr,
                                output logic [31:0] first_read, output logic [31:0] second_read,
                                output logic [31:0] reset_read, output string name);
    case (kind)
      0: begin
        name = "DOM_ACTIVE";
        addr = REG_DOM_ACTIVE;
        first = 32'h1;
        second = 32'h2;
        reset_read = 32'h0;
      end
      1: begin
        name = "IRQ_ENABLE";
        addr = REG_IRQ_ENABLE;
        first = IRQ_ALL;
        second = 32'h0000_0101;
        reset_read = 32'h0;
      end
      2: begin
        name = "EXPECT[1]";
        addr = expect_addr(1);
        first = 32'h3;
        second = 32'h5;
        reset_read = 32'hF;
      end
      default: begin
        name = "PRESET of domain 2";
        addr = REG_PRESET;
        first = {16'd100, 12'h0, 4'd2};
        second = {16'd200, 12'h0, 4'd2};
        reset_read = 32'h0;
      end
    endcase
    read_addr   = (kind == 3) ? cycle_addr(2) : addr;
    first_read  = (kind == 3) ? 32'd100 : first;
    second_read = (kind == 3) ? 32'd200 : second;
  endtask

  // A core reset of length core cycles; the setup phase of a write is
  // sampled at the first apb_pclk edge after the fall (edge 0) or at the
  // given edge after the rise
  task automatic refusal_case(int kind, int length, int setup_edge);
    logic [11:0] addr;
    logic [11:0] read_addr;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] reset_read;
    logic [31:0] data;
    string       name;
    string       what;
    bit          slverr;
    bit          dropped;
    bit          refused;
    bit          taken;
    bit          effect;
    int          fall_edges;
    int          rise_edges;

    refusal_target(kind, addr, first, second, read_addr, first_read, second_read, reset_read, name);
    what = $sformatf("%s written with a %0d-cycle core reset, setup at", name, length);
    reg_write(addr, first);
    reg_check(read_addr, first_read, $sformatf("%s before the core reset", name));

    if (setup_edge == 0) begin
      fork
        apb_transfer(1'b1, addr, second, 4'hF, data, slverr, dropped);
        begin
          @(posedge apb_psel);
          #(0.5 + (length + kind) % 9);
          core_reset_assert();
          repeat (length) @(posedge core_clk);
          #(period_ns * 0.37);
          core_rst_n = 1'b1;
        end
      join
    end else begin
      core_cycles(1 + (length + kind) % 7);
      #(period_ns * 0.37);
      core_reset_assert();
      repeat (length) @(posedge core_clk);
      #(period_ns * 0.37);
      core_rst_n = 1'b1;
      repeat (setup_edge - 2) @(posedge apb_pclk);
      #1.0;
      apb_transfer(1'b1, addr, second, 4'hF, data, slverr, dropped);
    end
    fall_edges = setup_after_fall;
    rise_edges = setup_after_rise;
    what = (rise_edges > 0) ? $sformatf("%s edge %0d after the rise", what, rise_edges)
                            : $sformatf("%s edge %0d after the fall", what, fall_edges);
    if ((setup_edge == 0 && fall_edges != 1) || (setup_edge > 0 && rise_edges != setup_edge))
      model.fail($sformatf("%s, setup intended at edge %0d", what, setup_edge));

    // Reads from the fifth edge after the rise on are carried out
    while (pclk_after_rise < 6)
      pclk_cycles(1);
    reg_read(read_addr, data);
    effect = data === second_read;
    if (!effect && data !== reset_read)
      model.fail($sformatf("%s: reads %h, %h (written) or %h (reset value) expected", what, data, second_read, reset_read));

    // Section 8: refused from the first edge after the fall to the third
    // after the rise, carried out from the fifth
    refused = fall_edges >= 1 && rise_edges <= 3;
    taken   = rise_edges >= 5;
    if (slverr == effect)
      model.fail($sformatf("%s: apb_pslverr %0b and the write %s (section 8)", what, slverr, effect ? "took effect" : "had no effect"));
    if (refused && (slverr !== 1'b1 || effect))
      model.fail($sformatf("%s: pslverr %0b, the register reads %h, refused with %h expected (section 8)",
                           what, slverr, data, reset_read));
    if (taken && (slverr !== 1'b0 || !effect))
      model.fail($sformatf("%s: pslverr %0b, the register reads %h, carried out with %h expected (section 8)",
                           what, slverr, data, second_read));
    if (rise_edges == 4) begin
      refusal_edge4_refused += int'(slverr);
      refusal_edge4_taken   += int'(!slverr);
    end

    // Back to the reset value, as the mirrors hold it
    if (effect)
      case (kind)
        0: reg_write(REG_DOM_ACTIVE, 32'h0);
        1: reg_write(REG_IRQ_ENABLE, 32'h0);
        2: reg_write(expect_addr(1), 32'hF);
        default: reg_write(REG_PRESET, {16'd0, 12'h0, 4'd2});
      endcase
  endtask

  task automatic run_apb_refusal();
    int lengths [6] = '{4, 6, 9, 12, 16, 20};
    int edges [5]   = '{0, 3, 4, 5, 6};
    int cases = 0;

    start_up();
    for (int kind = 0; kind < 4; kind++)
      for (int e = 0; e < 5; e++)
        for (int j = 0; j < 3; j++) begin
          refusal_case(kind, lengths[(kind + e + 2 * j) % 6], edges[e]);
          cases++;
        end
    $display("%0d accesses around short core resets, at edge 4 after the rise %0d refused and %0d carried out",
             cases, refusal_edge4_refused, refusal_edge4_taken);

    core_cycles(40);
    retrain_failed_partners();
    wait_links(4'hF, 3000);
    for (int p = 0; p < PORTS; p++)
      partner[p].tolerate = 0;
    check_counters();
  endtask

  // ==========================================================================
  // Run: release_rate
  // ==========================================================================
  // Every partner sends back to back, fab_out_ready stays high and credits
  // return at once. The window opens once the queues have filled.
  task automatic release_window(int domains, int length, output real period, output real lowest);
    longint start = now + 300;
    string  text;
    for (int d = 0; d < 2; d++) begin
      release_count[d]   = 0;
      release_gap_max[d] = 0;
    end
    for (int p = 0; p < PORTS; p++)
      model.out_in_window[p] = 0;
    model.window_start = start;
    model.window_end   = start + length;
    while (now <= start + length)
      core_cycles(1);
    for (int p = 0; p < PORTS; p++)
      if (partner[p].tx_queue.size() == 0)
        model.fail($sformatf("partner %0d ran out of packets inside the measuring window", p));

    period = 0.0;
    for (int d = 0; d < domains; d++) begin
      real value = (release_count[d] < 2) ? 1.0e9 : real'(release_last[d] - release_first[d]) / (release_count[d] - 1);
      $display("domain %0d: %0d releases, mean period %0.2f cycles, longest gap %0d", d, release_count[d], value, release_gap_max[d]);
      if (value > period)
        period = value;
    end
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real value;
      text  = gbps_text(model.out_in_window[p], model.out_first[p], model.out_last[p]);
      value = text.atoreal();
      $display("port %0d receive %s Gb/s (%0d packets to fab_out)", p, text, model.out_in_window[p]);
      if (value < lowest)
        lowest = value;
    end
    model.window_start = -1;
    model.window_end   = -1;
  endtask

  task automatic run_release_rate();
    real period;
    real lowest;

    start_up();
    set_domain(0, 4'hF, 40);
    set_domain(1, 4'hF, 900);
    set_active(2'b01);

    // One domain: a release every 8 cycles, 56 Gb/s per port
    for (int p = 0; p < PORTS; p++)
      feed_partner(p, 0, 260);
    release_window(1, 800, period, lowest);
    $display("FIGURE release_period_cycles %0.1f", period);
    $display("FIGURE one_domain_gbps %0.1f", lowest);
    if (period > 8.0)
      model.fail($sformatf("domain 0 released every %0.2f cycles, every 8 expected (section 5.4)", period));
    if (lowest < 56.0)
      model.fail($sformatf("%0.1f Gb/s per port with one domain, 56 expected (section 5.4)", lowest));
    for (int p = 0; p < PORTS; p++)
      partner[p].tx_queue.delete();
    wait_quiet(2000);

    // Two domains alternating on every port: the full 112 Gb/s, within 1 %
    set_active(2'b11);
    for (int i = 0; i < 520; i++)
      for (int p = 0; p < PORTS; p++)
        partner[p].queue_packet(i % 2);
    release_window(2, 1200, period, lowest);
    $display("FIGURE two_domain_gbps %0.1f", lowest);
    if (lowest < 110.9)
      model.fail($sformatf("%0.1f Gb/s per port with two domains, 112 expected within 1 %% (section 5.4)", lowest));
    for (int p = 0; p < PORTS; p++)
      partner[p].tx_queue.delete();
    wait_quiet(2000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: ack_hold
  // ==========================================================================
  // Port 1 sends back to back. Its partner goes back to Down at one of eight
  // offsets from a header at the pins, so that the port enters Ack at each
  // flit of a packet, and answers the port's training with ack = 1 at once.
  // The port drops what it has staged and the link loses what was on its
  // way, so the partner takes the trial's packets unchecked, and presets on
  // both sides start the stamps again afterwards.
  task automatic ack_hold_trial(int p, int offset, inout bit [3:0] phases);
    int     runs;
    int     phase;
    longint waited;
    longint training_start;

    for (int i = 0; i < 48; i++)
      source[p].push(p, i % ND);
    waited = 0;
    while (!(pin_header_at[p] == now - 1 && pin_header_at[p] - pin_header_before[p] == 4) && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 400) begin
      model.fail($sformatf("ack_hold: port %0d does not send back to back", p));
      return;
    end
    core_cycles(offset);
    phase = int'((now - 1 - pin_header_at[p]) % 4);
    phases[phase] = 1;
    runs = ack_runs[p];
    partner[p].tolerate = 1;
    partner[p].retrain();
    source[p].trim();
    link_downs[p]++;

    for (waited = 0; waited < 400 && ack_runs[p] == runs; waited++)
      core_cycles(1);
    if (ack_runs[p] == runs) begin
      model.fail($sformatf("ack_hold: port %0d does not come up again after its partner retrained", p));
      return;
    end
    training_start = now - 1 - ack_run_last[p];
    $display("offset %0d (header phase %0d): %0d training flits with ack = 1, the last packet before them ends in cycle %0d, training from %0d",
             offset, phase, ack_run_last[p], pin_packet_end[p], training_start);
    if (pin_packet_end[p] != training_start - 1)
      model.fail($sformatf("ack_hold: port %0d was not sending a packet when its training started", p));
    if (ack_run_last[p] < 16)
      model.fail($sformatf("port %0d sends %0d training flits with ack = 1 before going Up, header phase %0d, at least 16 expected (section 4.1)",
                           p, ack_run_last[p], phase));

    while (!source[p].idle())
      core_cycles(1);
    core_cycles(40);
    for (int d = 0; d < ND; d++)
      void'(model.forgive_tx(p, d, now));
    partner[p].tolerate = 0;
    wait_links(4'b1111, 1500);
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 100 * (offset + 1) + d);
    wait_quiet(1500);
  endtask

  task automatic run_ack_hold();
    int       p      = 1;
    int       align  = partner[1].align_delay;
    bit [3:0] phases = '0;

    start_up();
    partner[p].align_delay = 0;
    partner[p].ack_hold    = 0;
    pin_cut_check          = 1;
    for (int offset = 0; offset < 8; offset++)
      ack_hold_trial(p, offset, phases);
    pin_cut_check = 0;
    if (phases != 4'hF)
      model.fail($sformatf("ack_hold: header phases %b covered, all four expected", phases));
    partner[p].align_delay = align;
    reg_check(count_addr(p, COUNT_LINK_DN), link_downs[p], $sformatf("COUNT[%0d][6] link-down events", p));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // A run is one part or several joined by '+', each with its own watchdog
  task automatic run_part(string name);
    $display("part %s starts at cycle %0d", name, now);
    cycle_limit = now + 40000;
    case (name)
      "workload":      run_workload();
      "latency":       run_latency();
      "fabout_stall":  run_fabout_stall();
      "fabout_resume": run_fabout_resume();
      "credit":        run_credit();
      "link_error":    run_link_error();
      "partner_reset": run_partner_reset();
      "core_reset":    run_core_reset();
      "apb_reset":     run_apb_reset();
      "registers":     run_registers();
      "mbist":         run_mbist();
      "link_up":       run_link_up();
      "fab_error":     run_fab_error();
      "lane_order":    run_lane_order();
      "fabin_rate":    run_fabin_rate();
      "ecc_count":     run_ecc_count();
      "restart":       run_restart();
      "credit_wrap":   run_credit_wrap();
      "credit_split":  run_credit_split();
      "beat_index":    run_beat_index();
      "discard":       run_discard();
      "flush_order":   run_flush_order();
      "flush_preset":  run_flush_preset();
      "queue_code":    run_queue_code();
      "apb_refusal":   run_apb_refusal();
      "release_rate":  run_release_rate();
      "ack_hold":      run_ack_hold();
      default:         model.fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    int from;
    #0.2;
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        run_part(test_name.substr(from, i - 1));
        from = i + 1;
      end
    $display("run %s ends at cycle %0d", test_name, now);
    finish_run();
  end

endmodule
