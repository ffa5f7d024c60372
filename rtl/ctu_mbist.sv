// ============================================================================
// ctu_mbist.sv : March C- engine for the queue macros of a port
// ============================================================================
module ctu_mbist
  import ctu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Control and status
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  // Test port of the queue
  output logic         mbist_active,
  output logic         mbist_write,
  output logic         mbist_read,
  output logic [6:0]   mbist_address,
  output logic         mbist_invert,
  output logic         mbist_checker,
  input  logic [1:0]   bank_mismatch
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic         engine_clk;
  logic         running;
  logic [1:0]   drain;
  logic [2:0]   element;
  logic         write_phase;
  logic         element_down;
  logic         element_writes;
  logic         read_invert;
  logic         write_invert;
  logic         operation_write;
  logic         address_last;
  logic [2:0]   element_next;
  logic         next_down;

  // Engine clock, running only for the test and its reset
  ctu_clock_gate u_clock_gate (
    .clk          (core_clk),
    .enable       (running || (drain != 2'd0) || mbist_start || !rst_n),
    .test_enable  (scan_en),
    .gated_clk    (engine_clk)
  );

  // Element decode
  assign element_down    = (element == 3'd3) || (element == 3'd4);
  assign element_writes  = (element != ELEMENT_LAST);
  assign read_invert     = (element == 3'd2) || (element == 3'd4);
  assign write_invert    = (element == 3'd1) || (element == 3'd3);
  assign operation_write = (element == 3'd0) || write_phase;
  assign address_last    = element_down ? (mbist_address == 7'd0) : (mbist_address == 7'd127);
  assign element_next    = element + 3'd1;
  assign next_down       = (element_next == 3'd3) || (element_next == 3'd4);

  assign mbist_active = running;
  assign mbist_write  = running && operation_write;
  assign mbist_read   = running && !operation_write;
  assign mbist_invert = operation_write ? write_invert : read_invert;

  // Sequencer
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      drain         <= 2'd0;
      element       <= 3'd0;
      write_phase   <= 1'b0;
      mbist_address <= 7'd0;
      mbist_checker <= 1'b0;
    end else if (mbist_start) begin
      running       <= 1'b1;
      drain         <= 2'd0;
      element       <= 3'd0;
      write_phase   <= 1'b0;
      mbist_address <= 7'd0;
      mbist_checker <= 1'b0;
    end else if (running) begin
      if (!operation_write && element_writes) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (!address_last) begin
          mbist_address <= element_down ? mbist_address - 7'd1 : mbist_address + 7'd1;
        end else if (element != ELEMENT_LAST) begin
          element       <= element_next;
          mbist_address <= next_down ? 7'd127 : 7'd0;
        end else if (!mbist_checker) begin
          element       <= 3'd0;
          mbist_address <= 7'd0;
          mbist_checker <= 1'b1;
        end else begin
          running <= 1'b0;
          drain   <= 2'd2;
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // Result, after the last compare has landed
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (mbist_start) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (drain == 2'd1) begin
        mbist_done <= 1'b1;
      end
      if ((running || drain != 2'd0) && (bank_mismatch != 2'b00)) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
