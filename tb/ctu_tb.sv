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

    if (core_reset_cycles == 0 && checks_on) begin
      if ($isunknown(fab_in_ready) || $isunknown(fab_out_valid) || (apb_presetn === 1'b1 && $isunknown(irq)))
        model.fail($sformatf("unknown control output: fab_in_ready %b fab_out_valid %b irq %b", fab_in_ready, fab_out_valid, irq));
      model.dom_en_sample(dom_en);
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

    // Uncontended, no reverse traffic: at most 8 and 4 cycles
    model.measure_latency      = 1;
    model.credit_latency_limit = 4;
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

    // Credits while a packet is leaving, at most 7 cycles
    model.enable_latency_max   = 0;
    model.credit_latency_max   = 0;
    model.credit_latency_limit = 7;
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
  // that a lane keeps after its port has moved away.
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

    // Lanes 0, 1 and 3 carry bad packets between good ones, lane 2 none.
    // The bad domains run through every value from ND up, ND itself first.
    bad_count = 0;
    for (int i = 0; i < 24; i++) begin
      for (int l = 0; l < LANES; l++) begin
        source[l].push((l + i) % PORTS, i % ND);
        if (ND < 16 && l != 2 && i % 6 == 3 - l % 2) begin
          source[l].push((l + i + 1) % PORTS, ND + bad_count % (16 - ND));
          bad_count++;
        end
      end
      for (int p = 0; p < PORTS; p++)
        partner[p].queue_packet(i % ND);
    end
    for (int l = 0; l < LANES; l++)
      source[l].gap_percent = 10;
    wait_quiet(3000);
    for (int l = 0; l < LANES; l++) begin
      source[l].gap_percent = 0;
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
    if (model.tx_lane_log[p].size() != sent_before + 2)
      model.fail($sformatf("port %0d sent %0d packets, 2 expected", p, model.tx_lane_log[p].size() - sent_before));
    else if (model.tx_lane_log[p][sent_before] != first_lane || model.tx_lane_log[p][sent_before + 1] != second_lane)
      model.fail($sformatf("port %0d sent domain %0d from lanes %0d then %0d, arrival order gives %0d then %0d", p, d,
                           model.tx_lane_log[p][sent_before], model.tx_lane_log[p][sent_before + 1], first_lane, second_lane));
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

    // One domain for one port on all four lanes at once, with gaps
    for (int l = 0; l < LANES; l++) begin
      source[l].gap_percent = 25 + 10 * l;
      feed_lane(l, 2, ND - 1, 8);
      feed_lane(l, 3, 0, 4);
    end
    wait_quiet(2000);
    for (int l = 0; l < LANES; l++)
      source[l].gap_percent = 0;
    check_counters();
  endtask

  // ==========================================================================
  // Run: fabin_rate
  // ==========================================================================
  // Lone packets, one at a time, for every domain and port from every lane.
  // Each port and domain gets one packet per lane, which is at most SPD, so
  // the port holds a credit without any return.
  task automatic run_fabin_rate();
    int lane;
    int taken_before;
    int waited;

    start_up();
    for (int d = 0; d < ND; d++)
      set_domain(d, 4'hF, 700 + 30 * d);

    for (int round = 0; round < LANES; round++)
      for (int d = 0; d < ND; d++)
        for (int p = 0; p < PORTS; p++) begin
          lane         = (p + d + round) % LANES;
          taken_before = source[lane].accepted;
          source[lane].push(p, d);
          waited = 0;
          while (source[lane].accepted == taken_before && waited < 40) begin
            core_cycles(1);
            waited++;
          end
          if (source[lane].accepted == taken_before)
            model.fail($sformatf("fab_in lane %0d took no lone packet for port %0d domain %0d within 40 cycles", lane, p, d));
          else if (source[lane].beat_time[3] - source[lane].beat_time[0] != 3)
            model.fail($sformatf("fab_in lane %0d took a lone packet for port %0d domain %0d in cycles %0d, %0d, %0d and %0d, four in a row expected",
                                 lane, p, d, source[lane].beat_time[0], source[lane].beat_time[1],
                                 source[lane].beat_time[2], source[lane].beat_time[3]));
          wait_quiet(200);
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
