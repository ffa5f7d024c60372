// ============================================================================
// ctu_link.sv : link state machine and training acceptance
// ============================================================================
module ctu_link
  import ctu_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic        rx_training,
  input  logic        rx_train_ack,
  input  logic [2:0]  rx_train_seq,
  input  logic        rx_body,
  input  logic        rx_idle,
  input  logic        rx_error,
  input  logic        credit_error,
  input  logic        cfg_retrain,
  input  logic        tx_training,

  output logic [1:0]  link_state,
  output logic        data_seen,
  output logic        data_seen_next,
  output logic        link_flush,
  output logic        link_up_start,
  output logic        ev_link_error,
  output logic        ev_link_down
);

  localparam logic [1:0] STATE_DOWN  = 2'd0;
  localparam logic [1:0] STATE_ACK   = 2'd1;
  localparam logic [1:0] STATE_UP    = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  logic        last_training;
  logic        last_ack;
  logic [2:0]  last_seq;
  logic [3:0]  ack_cycles;
  logic        ack_heard;
  logic        ack_pair;

  logic        training_flit;
  logic        pair_accepted;
  logic        in_up;
  logic        in_error;
  logic        link_fault;
  logic        partner_reset;
  logic [1:0]  state_next;

  // Flit classes
  assign training_flit = rx_valid && rx_training && !rx_body;
  assign pair_accepted = training_flit && last_training && (rx_train_seq == last_seq + 3'd1);
  assign ack_pair      = pair_accepted && rx_train_ack && last_ack;

  assign in_up         = (link_state == STATE_UP);
  assign in_error      = (link_state == STATE_ERROR);
  assign link_fault    = in_up && (rx_error || credit_error || !rx_valid);

  // Training after data, accepted training in Error and an accepted ack = 0
  // pair in Up mean the partner was reset or retrained. Error then recovers
  // without software, because a partner reset in mid-packet would otherwise
  // leave this side in Error. Before data, training with ack = 1 is only the
  // rest of the partner's Ack hold.
  assign partner_reset = (in_up && data_seen && training_flit)
                      || ((in_error || (in_up && !rx_train_ack)) && pair_accepted);

  // Next state
  always_comb begin
    state_next = link_state;
    if (cfg_retrain) begin
      state_next = STATE_DOWN;
    end else if (link_fault) begin
      state_next = STATE_ERROR;
    end else if (partner_reset) begin
      state_next = STATE_ACK;
    end else begin
      case (link_state)
        STATE_DOWN: begin
          if (pair_accepted) begin
            state_next = STATE_ACK;
          end
        end
        STATE_ACK: begin
          if ((ack_heard || ack_pair) && ack_cycles == 4'hF) begin
            state_next = STATE_UP;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // State and pulses
  // A partner reset in Error before data is not counted, because the partner
  // may only be finishing its own Ack hold.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_state    <= STATE_DOWN;
      link_flush    <= 1'b0;
      link_up_start <= 1'b0;
      ev_link_error <= 1'b0;
      ev_link_down  <= 1'b0;
    end else begin
      link_state    <= state_next;
      link_flush    <= cfg_retrain || (partner_reset && !link_fault);
      link_up_start <= !in_up && (state_next == STATE_UP);
      ev_link_error <= link_fault;
      ev_link_down  <= partner_reset && !link_fault && !cfg_retrain && (data_seen || in_up);
    end
  end

  // Ack hold
  // A port stays in Ack until it has sent 16 training flits with ack = 1, so
  // the partner gets them all even if it goes Up at the first pair. Two
  // flits would leave no margin for a bit error, and the link would then hang
  // in Ack. Cycles in which the transmitter finishes a packet do not count.
  always_ff @(posedge core_clk) begin
    if (!rst_n || link_state != STATE_ACK) begin
      ack_cycles <= '0;
      ack_heard  <= 1'b0;
    end else begin
      if (ack_cycles != 4'hF && tx_training) begin
        ack_cycles <= ack_cycles + 4'd1;
      end
      if (ack_pair) begin
        ack_heard <= 1'b1;
      end
    end
  end

  // Training pair tracking
  // A pair must lie wholly inside one state, so Ack lasts at least two
  // flits and the partner sees at least two training flits with ack = 1.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_training <= 1'b0;
      last_ack      <= 1'b0;
      last_seq      <= '0;
    end else begin
      last_training <= training_flit && (state_next == link_state);
      last_ack      <= rx_train_ack;
      last_seq      <= rx_train_seq;
    end
  end

  // Partner data seen
  // A correct idle flit in Up shows that the partner is Up too. A flit that
  // is itself a link error never counts, and a link error raised in the same
  // cycle wins. The flag survives a move to Error and is never set in Down
  // or Ack, so only a retrain or a partner reset clears it.
  assign data_seen_next = (data_seen || (rx_idle && !link_fault))
                       && !cfg_retrain
                       && !(partner_reset && !link_fault);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_seen <= 1'b0;
    end else begin
      data_seen <= data_seen_next;
    end
  end

endmodule
