// ============================================================================
// ctu_regfile.sv : configuration and status registers, core side
// ============================================================================
module ctu_regfile
  import ctu_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              apb_ready,
  input  logic                              core_ready_apb,

  // Handshake with the APB slave
  input  logic                              request,
  input  logic                              request_write,
  input  logic [11:0]                       request_addr,
  input  logic [31:0]                       request_wdata,
  input  logic [3:0]                        request_strb,
  output logic                              acknowledge,
  output logic [31:0]                       response_rdata,
  output logic                              response_error,
  output logic                              irq_core,

  // Configuration
  output logic [NUM_DOMAINS-1:0]            cfg_dom_active,
  output logic [NUM_DOMAINS*4-1:0]          cfg_expect,
  output logic [7:0]                        cfg_lane_map,
  output logic                              cfg_preset_valid,
  output logic [3:0]                        cfg_preset_domain,
  output logic [15:0]                       cfg_preset_cycle,
  output logic [NUM_PORTS-1:0]              cfg_retrain,
  output logic [3:0]                        cfg_cycle_sel,
  output logic                              mbist_start,

  // Status
  input  logic [15:0]                       cycle_readback,
  input  logic                              release_event,
  input  logic [NUM_PORTS-1:0]              fabric_error,
  input  logic [NUM_PORTS-1:0]              port_link_up,
  input  logic [NUM_PORTS-1:0]              port_link_error,
  input  logic [NUM_PORTS*NUM_DOMAINS-1:0]  port_seq_halt,
  input  logic [NUM_PORTS*NUM_EVENTS-1:0]   port_events,
  input  logic [NUM_PORTS-1:0]              port_mbist_done,
  input  logic [NUM_PORTS-1:0]              port_mbist_fail
);

  // ----------------------------------------------------------------------------
  // Register map, word addresses
  // ----------------------------------------------------------------------------
  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_DOM_ACTIVE = 10'h001;
  localparam logic [9:0] WORD_LANE_MAP   = 10'h002;
  localparam logic [9:0] WORD_PRESET     = 10'h003;
  localparam logic [9:0] WORD_RETRAIN    = 10'h004;
  localparam logic [9:0] WORD_MBIST      = 10'h005;
  localparam logic [9:0] WORD_STATUS     = 10'h006;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h007;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h008;
  localparam logic [9:0] WORD_SEQ_ERR    = 10'h009;
  localparam logic [9:0] WORD_RELEASES   = 10'h00A;
  localparam logic [5:0] BLOCK_EXPECT    = 6'h01;
  localparam logic [5:0] BLOCK_CYCLE     = 6'h02;
  localparam logic [4:0] BLOCK_COUNT     = 5'h02;

  localparam int          NUM_COUNTERS    = NUM_PORTS * NUM_COUNTS + 1;
  localparam int          RELEASE_COUNTER = NUM_PORTS * NUM_COUNTS;
  localparam int          IRQ_W           = 11;
  localparam logic [31:0] ID_VALUE        = {16'hC7D0, 8'h03, 8'(NUM_DOMAINS)};

  // ----------------------------------------------------------------------------
  // Request capture
  // ----------------------------------------------------------------------------
  logic        request_sync;
  logic        request_prev;
  logic        request_rise;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [3:0]  command_strb;
  logic [9:0]  word;
  logic [31:0] byte_mask;

  ctu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The previous value resets to one, so a request that is already up when
  // the reset ends never looks like a new one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_prev <= 1'b1;
    end else begin
      request_prev <= request_sync;
    end
  end

  assign request_rise = request_sync && !request_prev;

  // Refusal after a core reset
  // The APB side learns of a core reset two apb_pclk edges late, so it can
  // still launch a request after a short reset has ended. Every request seen
  // before the APB side's view of the reset has come back is refused, and the
  // APB side answers it with an error in any case, so the two sides agree.
  // The refusal ends only after that view has been low for three cycles,
  // because a request launched at the same apb_pclk edge may take one more
  // cycle to pass its own synchronizer, and one more is kept in hand. The
  // refusal is latched with the request at its rising edge.
  logic       refusing;
  logic [1:0] ready_low_q;
  logic       command_refused;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_low_q <= '0;
      refusing    <= 1'b1;
    end else begin
      ready_low_q <= {ready_low_q[0], !core_ready_apb};
      if (ready_low_q == 2'b11 && !core_ready_apb) begin
        refusing <= 1'b0;
      end
    end
  end

  // Fields are stable while the request is up
  always_ff @(posedge core_clk) begin
    if (request_rise) begin
      command_refused <= refusing;
      command_write   <= request_write;
      command_addr    <= request_addr;
      command_wdata   <= request_wdata;
      command_strb    <= request_strb;
    end
  end

  assign word      = command_addr[11:2];
  assign byte_mask = {{8{command_strb[3]}}, {8{command_strb[2]}}, {8{command_strb[1]}}, {8{command_strb[0]}}};

  // Bits that no register holds at this NUM_DOMAINS
  logic unused_wdata;

  assign unused_wdata = ^{command_wdata[15:11], byte_mask[15:11]};

  // ----------------------------------------------------------------------------
  // Access pipeline
  // ----------------------------------------------------------------------------
  // Stages: decode, write, read mux, acknowledge
  logic [3:0] stage;
  logic       write_go;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], request_rise};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || !apb_ready) begin
      acknowledge <= 1'b0;
    end else if (stage[3] && request_sync) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Decode and access check
  // ----------------------------------------------------------------------------
  logic        aligned;
  logic        in_fixed;
  logic        in_expect;
  logic        in_cycle;
  logic        in_count;
  logic        read_only;
  logic [7:0]  lane_map_next;
  logic [3:0]  lane_used;
  logic        lane_map_bad;
  logic [15:0] dom_active_wide;
  logic        preset_bad;
  logic        access_bad;

  assign aligned   = command_addr[1:0] == 2'b00;
  assign in_fixed  = word <= WORD_RELEASES;
  assign in_expect = word[9:4] == BLOCK_EXPECT && 32'(word[3:0]) < NUM_DOMAINS;
  assign in_cycle  = word[9:4] == BLOCK_CYCLE && 32'(word[3:0]) < NUM_DOMAINS;
  assign in_count  = word[9:5] == BLOCK_COUNT;
  assign read_only = word == WORD_ID || word == WORD_STATUS || word == WORD_SEQ_ERR || in_cycle;

  // LANE_MAP must stay a permutation of the four lanes
  assign lane_map_next = command_strb[0] ? command_wdata[7:0] : cfg_lane_map;

  always_comb begin
    lane_used = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      lane_used[lane_map_next[2*p +: 2]] = 1'b1;
    end
  end

  assign lane_map_bad = word == WORD_LANE_MAP && lane_used != 4'b1111;

  // PRESET only for an existing, inactive domain
  assign dom_active_wide = 16'(cfg_dom_active);
  assign preset_bad      = word == WORD_PRESET && command_strb[0]
                        && (32'(command_wdata[3:0]) >= NUM_DOMAINS || dom_active_wide[command_wdata[3:0]]);

  assign access_bad = !aligned
                   || !(in_fixed || in_expect || in_cycle || in_count)
                   || (command_write && (read_only || lane_map_bad || preset_bad));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
      write_go       <= 1'b0;
    end else begin
      if (stage[0]) begin
        response_error <= access_bad || command_refused;
      end
      write_go <= stage[0] && command_write && !access_bad && !command_refused;
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------
  logic [NUM_DOMAINS-1:0] dom_active_merge;

  assign dom_active_merge = (cfg_dom_active & ~byte_mask[NUM_DOMAINS-1:0]) | (command_wdata[NUM_DOMAINS-1:0] & byte_mask[NUM_DOMAINS-1:0]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_dom_active <= '0;
      cfg_lane_map   <= 8'hE4;
    end else if (write_go) begin
      if (word == WORD_DOM_ACTIVE) begin
        cfg_dom_active <= dom_active_merge;
      end
      if (word == WORD_LANE_MAP) begin
        cfg_lane_map <= lane_map_next;
      end
    end
  end

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : g_expect
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        cfg_expect[4*d +: 4] <= 4'hF;
      end else if (write_go && word[9:4] == BLOCK_EXPECT && word[3:0] == 4'(d) && command_strb[0]) begin
        cfg_expect[4*d +: 4] <= command_wdata[3:0];
      end
    end
  end

  assign cfg_cycle_sel = word[3:0];

  // ----------------------------------------------------------------------------
  // Command pulses
  // ----------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_preset_valid <= 1'b0;
      cfg_retrain      <= '0;
      mbist_start      <= 1'b0;
    end else begin
      cfg_preset_valid <= write_go && word == WORD_PRESET && command_strb[0];
      cfg_retrain      <= (write_go && word == WORD_RETRAIN) ? command_wdata[3:0] & byte_mask[3:0] : '0;
      mbist_start      <= write_go && word == WORD_MBIST && command_strb[0] && command_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_go && word == WORD_PRESET && command_strb[0]) begin
      cfg_preset_domain <= command_wdata[3:0];
      cfg_preset_cycle  <= command_wdata[31:16] & byte_mask[31:16];
    end
  end

  // ----------------------------------------------------------------------------
  // Events and interrupts
  // ----------------------------------------------------------------------------
  logic [NUM_PORTS*NUM_EVENTS-1:0] events_q;
  logic [NUM_PORTS-1:0]            fabric_error_q;
  logic                            release_q;
  logic [NUM_PORTS-1:0]            link_error_event;
  logic [NUM_PORTS-1:0]            link_down_event;
  logic [NUM_PORTS-1:0]            seq_error_event;
  logic [NUM_PORTS-1:0]            uncorrected_event;
  logic [IRQ_W-1:0]                irq_set;
  logic [IRQ_W-1:0]                irq_clear;
  logic [IRQ_W-1:0]                irq_status;
  logic [IRQ_W-1:0]                irq_enable;
  logic [IRQ_W-1:0]                irq_enable_merge;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      events_q       <= '0;
      fabric_error_q <= '0;
      release_q      <= 1'b0;
    end else begin
      events_q       <= port_events;
      fabric_error_q <= fabric_error;
      release_q      <= release_event;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_event
    assign link_error_event[p]  = events_q[p*NUM_EVENTS + EV_LINK_ERROR];
    assign link_down_event[p]   = events_q[p*NUM_EVENTS + EV_LINK_DOWN];
    assign seq_error_event[p]   = events_q[p*NUM_EVENTS + EV_SEQ_ERROR];
    assign uncorrected_event[p] = events_q[p*NUM_EVENTS + EV_ECC_UNCORR];
  end

  assign irq_set          = {|fabric_error_q, |uncorrected_event, |seq_error_event, link_down_event, link_error_event};
  assign irq_clear        = (write_go && word == WORD_IRQ_STATUS) ? command_wdata[IRQ_W-1:0] & byte_mask[IRQ_W-1:0] : '0;
  assign irq_enable_merge = (irq_enable & ~byte_mask[IRQ_W-1:0]) | (command_wdata[IRQ_W-1:0] & byte_mask[IRQ_W-1:0]);

  // A bit set by hardware in the cycle of a clearing write stays set
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_core   <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_go && word == WORD_IRQ_ENABLE) begin
        irq_enable <= irq_enable_merge;
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // ----------------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------------
  logic [NUM_COUNTERS-1:0]    counter_increment;
  logic [NUM_COUNTERS-1:0]    counter_clear;
  logic [NUM_COUNTERS*32-1:0] counter_value;

  always_comb begin
    counter_increment = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      counter_increment[p*NUM_COUNTS +: NUM_EVENTS]  = events_q[p*NUM_EVENTS +: NUM_EVENTS];
      counter_increment[p*NUM_COUNTS + EV_FAB_ERROR] = fabric_error_q[p];
    end
    counter_increment[RELEASE_COUNTER] = release_q;
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_count_port
    for (genvar k = 0; k < NUM_COUNTS; k++) begin : g_count_event
      assign counter_clear[p*NUM_COUNTS + k] = write_go && word[9:5] == BLOCK_COUNT && word[4:3] == 2'(p) && word[2:0] == 3'(k);
    end
  end

  assign counter_clear[RELEASE_COUNTER] = write_go && word == WORD_RELEASES;

  ctu_event_counters #(
    .COUNT      (NUM_COUNTERS)
  ) u_counters (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .increment  (counter_increment),
    .clear      (counter_clear),
    .clear_strb (command_strb),
    .value      (counter_value)
  );

  // ----------------------------------------------------------------------------
  // Read mux
  // ----------------------------------------------------------------------------
  logic [NUM_DOMAINS-1:0] seq_halt_any;
  logic [31:0]            fixed_value;
  logic [31:0]            expect_value;
  logic [31:0]            count_value;
  logic [31:0]            read_value;

  always_comb begin
    seq_halt_any = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      seq_halt_any = seq_halt_any | port_seq_halt[p*NUM_DOMAINS +: NUM_DOMAINS];
    end
  end

  always_comb begin
    case (word[3:0])
      WORD_ID[3:0]:         fixed_value = ID_VALUE;
      WORD_DOM_ACTIVE[3:0]: fixed_value = 32'(cfg_dom_active);
      WORD_LANE_MAP[3:0]:   fixed_value = 32'(cfg_lane_map);
      WORD_MBIST[3:0]:      fixed_value = {16'd0, port_mbist_fail, 3'd0, &port_mbist_done, 8'd0};
      WORD_STATUS[3:0]:     fixed_value = {24'd0, port_link_error, port_link_up};
      WORD_IRQ_STATUS[3:0]: fixed_value = 32'(irq_status);
      WORD_IRQ_ENABLE[3:0]: fixed_value = 32'(irq_enable);
      WORD_SEQ_ERR[3:0]:    fixed_value = 32'(seq_halt_any);
      WORD_RELEASES[3:0]:   fixed_value = counter_value[32*RELEASE_COUNTER +: 32];
      default:              fixed_value = '0;
    endcase
  end

  always_comb begin
    expect_value = '0;
    for (int d = 0; d < NUM_DOMAINS; d++) begin
      if (word[3:0] == 4'(d)) begin
        expect_value = 32'(cfg_expect[4*d +: 4]);
      end
    end
  end

  always_comb begin
    count_value = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < NUM_COUNTS; k++) begin
        if (word[4:3] == 2'(p) && word[2:0] == 3'(k)) begin
          count_value = counter_value[32*(p*NUM_COUNTS + k) +: 32];
        end
      end
    end
  end

  always_comb begin
    if (!aligned) begin
      read_value = '0;
    end else if (in_fixed) begin
      read_value = fixed_value;
    end else if (in_expect) begin
      read_value = expect_value;
    end else if (in_cycle) begin
      read_value = 32'(cycle_readback);
    end else if (in_count) begin
      read_value = count_value;
    end else begin
      read_value = '0;
    end
  end

  // Read data is registered a cycle before the acknowledge rises
  always_ff @(posedge core_clk) begin
    if (stage[2]) begin
      response_rdata <= read_value;
    end
  end

endmodule
