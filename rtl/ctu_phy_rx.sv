// ============================================================================
// ctu_phy_rx.sv : PHY input register and lane deskew
// ============================================================================
module ctu_phy_rx
  import ctu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic [FLIT_W-1:0]     phy_rx_data,
  input  logic [NUM_LANES-1:0]  phy_rx_lock,
  input  logic [1:0]            link_state,

  output logic [FLIT_W-1:0]     rx_flit,
  output logic                  rx_valid,
  output logic                  rx_training,
  output logic                  rx_train_ack,
  output logic [2:0]            rx_train_seq
);

  localparam int LANE_W = FLIT_W / NUM_LANES;
  localparam int DEPTH  = 8;

  logic [FLIT_W-1:0]           input_data;
  logic [NUM_LANES-1:0]        input_lock;
  logic [LANE_W-1:0]           fifo [NUM_LANES][DEPTH];
  logic [2:0]                  write_index;
  logic [1:0]                  lane_delay [NUM_LANES];
  logic [2:0]                  zero_age [NUM_LANES];
  logic                        aligned;

  logic                        all_locked;
  logic                        align_enable;
  logic                        align_now;
  logic [NUM_LANES-1:0]        lane_zero;
  logic [NUM_LANES-1:0]        lane_recent;
  logic [FLIT_W-1:0]           deskewed;
  logic                        training_next;

  // Input register
  always_ff @(posedge core_clk) begin
    input_data <= phy_rx_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_lock <= '0;
    end else begin
      input_lock <= phy_rx_lock;
    end
  end

  // Alignment search
  assign all_locked   = &input_lock;
  assign align_enable = (link_state == 2'd0) || (link_state == 2'd1);

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_zero[lane]   = (input_data[lane*LANE_W+16 +: 16] == TRAIN_CODE)
                       && (input_data[lane*LANE_W+9 +: 7] == '0)
                       && (input_data[lane*LANE_W +: 8] == '0);
      lane_recent[lane] = lane_zero[lane] || (zero_age[lane] <= 3'd2);
    end
  end

  // The newest seq = 0 word fires the alignment. The other lanes must have
  // shown theirs within the last three cycles, which is unambiguous because
  // the sequence repeats only every eight flits.
  assign align_now = align_enable && all_locked && (|lane_zero) && (&lane_recent);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        zero_age[lane]   <= 3'd7;
        lane_delay[lane] <= 2'd0;
      end
    end else begin
      if (!all_locked) begin
        aligned <= 1'b0;
      end else if (align_now) begin
        aligned <= 1'b1;
      end

      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (!all_locked) begin
          zero_age[lane] <= 3'd7;
        end else if (lane_zero[lane]) begin
          zero_age[lane] <= 3'd0;
        end else if (zero_age[lane] != 3'd7) begin
          zero_age[lane] <= zero_age[lane] + 3'd1;
        end

        if (align_now) begin
          lane_delay[lane] <= lane_zero[lane] ? 2'd0 : 2'(zero_age[lane] + 3'd1);
        end
      end
    end
  end

  // Deskew FIFO
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      fifo[lane][write_index] <= input_data[lane*LANE_W +: LANE_W];
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [2:0] read_index;
      read_index = write_index - {1'b0, lane_delay[lane]};
      if (lane_delay[lane] == 2'd0) begin
        deskewed[lane*LANE_W +: LANE_W] = input_data[lane*LANE_W +: LANE_W];
      end else begin
        deskewed[lane*LANE_W +: LANE_W] = fifo[lane][read_index];
      end
    end
  end

  // Training detect
  always_comb begin
    logic [LANE_W-1:0] word;
    word = deskewed[LANE_W-1:0];
    training_next = (word[31:16] == TRAIN_CODE) && (word[15:9] == '0) && (word[7:3] == '0);
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      if (deskewed[lane*LANE_W +: LANE_W] != word) begin
        training_next = 1'b0;
      end
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    rx_flit <= deskewed;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rx_valid     <= 1'b0;
      rx_training  <= 1'b0;
      rx_train_ack <= 1'b0;
      rx_train_seq <= '0;
    end else begin
      rx_valid     <= aligned && all_locked;
      rx_training  <= training_next;
      rx_train_ack <= deskewed[8];
      rx_train_seq <= deskewed[2:0];
    end
  end

endmodule
