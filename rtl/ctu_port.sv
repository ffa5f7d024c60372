// ============================================================================
// ctu_port.sv : port partition, one PHY link
// ============================================================================
module ctu_port
  import ctu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // PHY
  input  logic [127:0]            phy_rx_data,
  input  logic [3:0]              phy_rx_lock,
  output logic [127:0]            phy_tx_data,

  // Release
  output logic [NUM_DOMAINS-1:0]  holds,
  input  logic                    pop_valid,
  input  logic [3:0]              pop_domain,

  // Receive beats toward the fabric
  output logic                    rx_beat_valid,
  output logic [127:0]            rx_beat_data,
  input  logic                    rx_beat_ready,

  // Transmit beats from the fabric
  input  logic                    tx_beat_valid,
  input  logic [127:0]            tx_beat_data,
  output logic                    tx_beat_ready,
  output logic [NUM_DOMAINS-1:0]  credit_avail,
  input  logic                    credit_take_valid,
  input  logic [3:0]              credit_take_domain,

  // Configuration and status
  input  logic                    cfg_preset_valid,
  input  logic [3:0]              cfg_preset_domain,
  input  logic [15:0]             cfg_preset_cycle,
  input  logic                    cfg_retrain,
  output logic                    link_up,
  output logic                    link_error,
  output logic [NUM_DOMAINS-1:0]  seq_halt,
  output logic [NUM_EVENTS-1:0]   events,

  // MBIST
  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic                    mbist_fail
);

  localparam logic [1:0] LINK_UP    = 2'd2;
  localparam logic [1:0] LINK_ERROR = 2'd3;

  // --------------------------------------------------------------------------
  // Reset and test
  // --------------------------------------------------------------------------
  logic rst_n_q;
  logic unused_test;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // Scan chains are stitched in the layout, which reconnects scan_in and
  // scan_out.
  assign scan_out    = '0;
  assign unused_test = ^{test_mode, scan_in};

  // --------------------------------------------------------------------------
  // Receive front end and link
  // --------------------------------------------------------------------------
  logic [FLIT_W-1:0]  rx_flit;
  logic               rx_valid;
  logic               rx_training;
  logic               rx_train_ack;
  logic [2:0]         rx_train_seq;
  logic               rx_body;
  logic               rx_idle;
  logic               rx_error;
  logic [1:0]         link_state;
  logic               data_seen;
  logic               data_seen_next;
  logic               credit_error;
  logic               link_flush;
  logic               link_up_start;
  logic               ev_link_error;
  logic               ev_link_down;
  logic               tx_training;

  ctu_phy_rx u_phy_rx (
    .core_clk      (core_clk),
    .rst_n         (rst_n_q),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_lock   (phy_rx_lock),
    .link_state    (link_state),
    .rx_flit       (rx_flit),
    .rx_valid      (rx_valid),
    .rx_training   (rx_training),
    .rx_train_ack  (rx_train_ack),
    .rx_train_seq  (rx_train_seq)
  );

  ctu_link u_link (
    .core_clk       (core_clk),
    .rst_n          (rst_n_q),
    .rx_valid       (rx_valid),
    .rx_training    (rx_training),
    .rx_train_ack   (rx_train_ack),
    .rx_train_seq   (rx_train_seq),
    .rx_body        (rx_body),
    .rx_idle        (rx_idle),
    .rx_error       (rx_error),
    .credit_error   (credit_error),
    .cfg_retrain    (cfg_retrain),
    .tx_training    (tx_training),
    .link_state     (link_state),
    .data_seen      (data_seen),
    .data_seen_next (data_seen_next),
    .link_flush     (link_flush),
    .link_up_start  (link_up_start),
    .ev_link_error  (ev_link_error),
    .ev_link_down   (ev_link_down)
  );

  // --------------------------------------------------------------------------
  // Receive packets
  // --------------------------------------------------------------------------
  logic [NUM_DOMAINS-1:0]     dom_full;
  logic                       pkt_valid;
  logic [DOM_W-1:0]           pkt_domain;
  logic [4*ENTRY_DATA_W-1:0]  pkt_entries;
  logic [3:0]                 rx_credit_valid;
  logic [4*DOM_W-1:0]         rx_credit_domain;
  logic [15:0]                rx_credit_count;
  logic                       ev_rx_packet;
  logic                       ev_seq_error;
  logic                       pkt_dropped;
  logic [NUM_DOMAINS-1:0]     flush_stop;

  ctu_rx_packet u_rx_packet (
    .core_clk           (core_clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .rx_flit            (rx_flit),
    .rx_valid           (rx_valid),
    .rx_training        (rx_training),
    .link_state         (link_state),
    .rx_body            (rx_body),
    .rx_idle            (rx_idle),
    .rx_error           (rx_error),
    .dom_full           (dom_full),
    .flush_stop         (flush_stop),
    .pkt_valid          (pkt_valid),
    .pkt_domain         (pkt_domain),
    .pkt_entries        (pkt_entries),
    .rx_credit_valid    (rx_credit_valid),
    .rx_credit_domain   (rx_credit_domain),
    .rx_credit_count    (rx_credit_count),
    .cfg_preset_valid   (cfg_preset_valid),
    .cfg_preset_domain  (cfg_preset_domain),
    .cfg_preset_cycle   (cfg_preset_cycle),
    .seq_halt           (seq_halt),
    .ev_rx_packet       (ev_rx_packet),
    .ev_seq_error       (ev_seq_error),
    .pkt_dropped        (pkt_dropped)
  );

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  logic                     write_valid;
  logic [5:0]               write_slot;
  logic                     read_valid;
  logic [6:0]               read_address;
  logic [5:0]               check_cycle;
  logic                     check_half;
  logic [2*SIG_BEAT_W-1:0]  read_signals;
  logic [1:0]               read_corrected;
  logic [1:0]               read_bad;
  logic                     slot_freed_valid;
  logic [DOM_W-1:0]         slot_freed_domain;
  logic [CREDIT_W-1:0]      slot_freed_count;
  logic                     ev_ecc_corr;
  logic                     ev_ecc_uncorr;

  ctu_queue_ctrl u_queue_ctrl (
    .core_clk           (core_clk),
    .rst_n              (rst_n_q),
    .pkt_valid          (pkt_valid),
    .pkt_domain         (pkt_domain),
    .dom_full           (dom_full),
    .link_flush         (link_flush),
    .flush_stop         (flush_stop),
    .cfg_preset_valid   (cfg_preset_valid),
    .cfg_preset_domain  (cfg_preset_domain),
    .cfg_preset_cycle   (cfg_preset_cycle[5:0]),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .check_cycle        (check_cycle),
    .check_half         (check_half),
    .read_signals       (read_signals),
    .read_corrected     (read_corrected),
    .read_bad           (read_bad),
    .holds              (holds),
    .pop_valid          (pop_valid),
    .pop_domain         (pop_domain),
    .rx_beat_valid      (rx_beat_valid),
    .rx_beat_data       (rx_beat_data),
    .rx_beat_ready      (rx_beat_ready),
    .slot_freed_valid   (slot_freed_valid),
    .slot_freed_domain  (slot_freed_domain),
    .slot_freed_count   (slot_freed_count),
    .ev_ecc_corr        (ev_ecc_corr),
    .ev_ecc_uncorr      (ev_ecc_uncorr)
  );

  logic        mbist_active;
  logic        mbist_write;
  logic        mbist_read;
  logic [6:0]  mbist_address;
  logic        mbist_invert;
  logic        mbist_checker;
  logic [1:0]  mbist_mismatch;

  ctu_queue u_queue (
    .core_clk        (core_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_entries   (pkt_entries),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .check_cycle     (check_cycle),
    .check_half      (check_half),
    .read_signals    (read_signals),
    .read_corrected  (read_corrected),
    .read_bad        (read_bad),
    .mbist_active    (mbist_active),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_address   (mbist_address),
    .mbist_invert    (mbist_invert),
    .mbist_checker   (mbist_checker),
    .mbist_mismatch  (mbist_mismatch)
  );

  ctu_mbist u_mbist (
    .core_clk       (core_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_active   (mbist_active),
    .mbist_write    (mbist_write),
    .mbist_read     (mbist_read),
    .mbist_address  (mbist_address),
    .mbist_invert   (mbist_invert),
    .mbist_checker  (mbist_checker),
    .bank_mismatch  (mbist_mismatch)
  );

  // --------------------------------------------------------------------------
  // Credits and transmit
  // --------------------------------------------------------------------------
  logic [3:0]   return_valid;
  logic [15:0]  return_domain;
  logic [15:0]  return_count;
  logic [3:0]   return_taken;
  logic         refund_valid;
  logic [3:0]   refund_domain;
  logic         ev_tx_packet;

  ctu_credit u_credit (
    .core_clk            (core_clk),
    .rst_n               (rst_n_q),
    .link_state          (link_state),
    .link_up_start       (link_up_start),
    .data_seen_next      (data_seen_next),
    .credit_take_valid   (credit_take_valid),
    .credit_take_domain  (credit_take_domain),
    .refund_valid        (refund_valid),
    .refund_domain       (refund_domain),
    .rx_credit_valid     (rx_credit_valid),
    .rx_credit_domain    (rx_credit_domain),
    .rx_credit_count     (rx_credit_count),
    .credit_avail        (credit_avail),
    .credit_error        (credit_error),
    .slot_freed_valid    (slot_freed_valid),
    .slot_freed_domain   (slot_freed_domain),
    .slot_freed_count    (slot_freed_count),
    .dropped_valid       (pkt_dropped),
    .dropped_domain      (pkt_domain),
    .return_valid        (return_valid),
    .return_domain       (return_domain),
    .return_count        (return_count),
    .return_taken        (return_taken)
  );

  ctu_tx u_tx (
    .core_clk           (core_clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .link_state         (link_state),
    .data_seen          (data_seen),
    .tx_beat_valid      (tx_beat_valid),
    .tx_beat_data       (tx_beat_data),
    .tx_beat_ready      (tx_beat_ready),
    .cfg_preset_valid   (cfg_preset_valid),
    .cfg_preset_domain  (cfg_preset_domain),
    .cfg_preset_cycle   (cfg_preset_cycle),
    .return_valid       (return_valid),
    .return_domain      (return_domain),
    .return_count       (return_count),
    .return_taken       (return_taken),
    .refund_valid       (refund_valid),
    .refund_domain      (refund_domain),
    .phy_tx_data        (phy_tx_data),
    .training_sent      (tx_training),
    .ev_tx_packet       (ev_tx_packet)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      link_up    <= 1'b0;
      link_error <= 1'b0;
    end else begin
      link_up    <= link_state == LINK_UP && data_seen;
      link_error <= link_state == LINK_ERROR;
    end
  end

  always_comb begin
    events                = '0;
    events[EV_RX_PACKET]  = ev_rx_packet;
    events[EV_TX_PACKET]  = ev_tx_packet;
    events[EV_LINK_ERROR] = ev_link_error;
    events[EV_ECC_CORR]   = ev_ecc_corr;
    events[EV_ECC_UNCORR] = ev_ecc_uncorr;
    events[EV_SEQ_ERROR]  = ev_seq_error;
    events[EV_LINK_DOWN]  = ev_link_down;
  end

endmodule
