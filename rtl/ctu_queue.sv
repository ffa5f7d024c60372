// ============================================================================
// ctu_queue.sv : receive queue banks with SEC-DED and MBIST access
// ============================================================================
module ctu_queue
  import ctu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Packet write, entries 0 and 1 one cycle later, 2 and 3 the cycle after
  input  logic                       write_valid,
  input  logic [5:0]                 write_slot,
  input  logic [4*ENTRY_DATA_W-1:0]  write_entries,

  // Read of one word in each bank
  input  logic                       read_valid,
  input  logic [6:0]                 read_address,

  // Decode, two cycles after the read
  input  logic [5:0]                 check_cycle,
  input  logic                       check_half,
  output logic [2*SIG_BEAT_W-1:0]    read_signals,
  output logic [1:0]                 read_corrected,
  output logic [1:0]                 read_bad,

  // MBIST
  input  logic                       mbist_active,
  input  logic                       mbist_write,
  input  logic                       mbist_read,
  input  logic [6:0]                 mbist_address,
  input  logic                       mbist_invert,
  input  logic                       mbist_checker,
  output logic [1:0]                 mbist_mismatch
);

  logic                       staging_clk;
  logic [4*ENTRY_DATA_W-1:0]  staging_entries;
  logic [5:0]                 staging_slot;
  logic                       write_first;
  logic                       write_second;
  logic                       write_enable;
  logic [6:0]                 write_address;

  // Write staging
  ctu_clock_gate u_staging_gate (
    .clk          (core_clk),
    .enable       (write_valid),
    .test_enable  (scan_en),
    .gated_clk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_entries <= write_entries;
    staging_slot    <= write_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_first  <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_first  <= write_valid;
      write_second <= write_first;
    end
  end

  assign write_enable  = write_first || write_second;
  assign write_address = {staging_slot, write_second};

  // Banks, entry k in bank k[0]
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic [ENTRY_DATA_W-1:0]  entry;
    logic [7:0]               check;
    logic                     macro_write;
    logic [6:0]               macro_write_address;
    logic [ENTRY_W-1:0]       macro_write_data;
    logic                     macro_read;
    logic [6:0]               macro_read_address;
    logic [63:0]              read_low;
    logic [63:0]              read_high;
    logic [ENTRY_W-1:0]       stored;
    logic [ENTRY_DATA_W-1:0]  decoded;
    logic                     uncorrectable;
    logic [7:0]               expected_tag;

    // Encode
    assign entry = write_second ? staging_entries[ENTRY_DATA_W*(2+bank) +: ENTRY_DATA_W]
                                : staging_entries[ENTRY_DATA_W*bank +: ENTRY_DATA_W];

    ctu_secded_encode u_encode (
      .data   (entry),
      .check  (check)
    );

    // Test access, background and compare
    ctu_mbist_bank u_mbist_bank (
      .core_clk             (core_clk),
      .rst_n                (rst_n),
      .write_enable         (write_enable),
      .write_address        (write_address),
      .write_word           ({check, entry}),
      .read_enable          (read_valid),
      .read_address         (read_address),
      .mbist_active         (mbist_active),
      .mbist_write          (mbist_write),
      .mbist_read           (mbist_read),
      .mbist_address        (mbist_address),
      .mbist_invert         (mbist_invert),
      .mbist_checker        (mbist_checker),
      .mismatch             (mbist_mismatch[bank]),
      .macro_write          (macro_write),
      .macro_write_address  (macro_write_address),
      .macro_write_data     (macro_write_data),
      .macro_read           (macro_read),
      .macro_read_address   (macro_read_address),
      .read_low             (read_low),
      .read_high            (read_high)
    );

    ctu_sram_128x64 u_sram_low (
      .core_clk       (core_clk),
      .scan_en        (scan_en),
      .read_enable    (macro_read),
      .read_address   (macro_read_address),
      .read_data      (read_low),
      .write_enable   (macro_write),
      .write_address  (macro_write_address),
      .write_data     (macro_write_data[63:0])
    );

    ctu_sram_128x64 u_sram_high (
      .core_clk       (core_clk),
      .scan_en        (scan_en),
      .read_enable    (macro_read),
      .read_address   (macro_read_address),
      .read_data      (read_high),
      .write_enable   (macro_write),
      .write_address  (macro_write_address),
      .write_data     (macro_write_data[127:64])
    );

    // Read register, then decode and tag check
    always_ff @(posedge core_clk) begin
      stored <= {read_high, read_low};
    end

    ctu_secded_decode u_decode (
      .word           (stored),
      .data           (decoded),
      .corrected      (read_corrected[bank]),
      .uncorrectable  (uncorrectable)
    );

    assign expected_tag = {check_cycle, check_half, 1'(bank)};

    assign read_signals[SIG_BEAT_W*bank +: SIG_BEAT_W] = decoded[SIG_BEAT_W-1:0];
    assign read_bad[bank] = uncorrectable || (decoded[ENTRY_DATA_W-1:SIG_BEAT_W] != expected_tag);

  end

endmodule
