// ============================================================================
// ctu_mbist_bank.sv : MBIST access, background and compare for one bank
// ============================================================================
module ctu_mbist_bank
  import ctu_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // Functional access
  input  logic                write_enable,
  input  logic [6:0]          write_address,
  input  logic [ENTRY_W-1:0]  write_word,
  input  logic                read_enable,
  input  logic [6:0]          read_address,

  // Engine
  input  logic                mbist_active,
  input  logic                mbist_write,
  input  logic                mbist_read,
  input  logic [6:0]          mbist_address,
  input  logic                mbist_invert,
  input  logic                mbist_checker,
  output logic                mismatch,

  // Macro pins, low macro [63:0] and high macro [127:64]
  output logic                macro_write,
  output logic [6:0]          macro_write_address,
  output logic [ENTRY_W-1:0]  macro_write_data,
  output logic                macro_read,
  output logic [6:0]          macro_read_address,
  input  logic [63:0]         read_low,
  input  logic [63:0]         read_high
);

  // Even bits take the row value and odd bits its inverse
  function automatic logic [63:0] background(input logic row, input logic invert, input logic checkerboard);
    logic even_bit;
    logic odd_bit;
    even_bit = invert ^ (checkerboard && row);
    odd_bit  = invert ^ (checkerboard && !row);
    return {32{odd_bit, even_bit}};
  endfunction

  logic         row;
  logic [63:0]  pattern;
  logic         compare_valid;
  logic         compare_row;
  logic         compare_invert;
  logic         compare_checker;
  logic [63:0]  expected;

  // Checkerboard row of the word address
  assign row = mbist_address[0];

  assign pattern = background(row, mbist_invert, mbist_checker);

  // Functional or test access
  assign macro_write         = mbist_active ? mbist_write : write_enable;
  assign macro_write_address = mbist_active ? mbist_address : write_address;
  assign macro_write_data    = mbist_active ? {pattern, pattern} : write_word;
  assign macro_read          = mbist_active ? mbist_read : read_enable;
  assign macro_read_address  = mbist_active ? mbist_address : read_address;

  // Compare one cycle after the read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= mbist_active && mbist_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mbist_read) begin
      compare_row     <= row;
      compare_invert  <= mbist_invert;
      compare_checker <= mbist_checker;
    end
  end

  assign expected = background(compare_row, compare_invert, compare_checker);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= compare_valid && ((read_low != expected) || (read_high != expected));
    end
  end

endmodule
