// ============================================================================
// ctu_apb_slave.sv : APB4 slave and request handshake
// ============================================================================
module ctu_apb_slave
  import ctu_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_ready,

  // APB4
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the register file
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  // Interrupt
  input  logic        irq_core,
  output logic        irq
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic       irq_sync;
  logic       blocked;
  logic       start;
  logic       finish;

  // ----------------------------------------------------------------------------
  // Crossings from the core domain
  // ----------------------------------------------------------------------------
  ctu_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (apb_pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  ctu_sync #(.WIDTH(1)) u_irq_sync (
    .clk      (apb_pclk),
    .data_in  (irq_core),
    .data_out (irq_sync)
  );

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------
  // While the core domain is in reset every access ends with an error after
  // one wait state. An access already waiting for its acknowledge ends the same way.
  assign blocked = !core_ready && apb_psel && apb_penable && !apb_pready;
  assign start   = core_ready && apb_psel && !apb_pready && (state == IDLE);
  assign finish  = core_ready && (state == WAIT_ACK) && acknowledge_sync;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (finish || !core_ready) begin
            state   <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, held while the request is up
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_addr  <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_strb  <= apb_pstrb;
    end
  end

  // ----------------------------------------------------------------------------
  // Completion
  // ----------------------------------------------------------------------------
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= blocked || finish;
      apb_pslverr <= blocked || (finish && response_error);
      apb_prdata  <= (finish && !request_write) ? response_rdata : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Interrupt
  // ----------------------------------------------------------------------------
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
