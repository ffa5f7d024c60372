// ============================================================================
// ctu_pkg.sv : Incheon-CTU sizes, formats and codes
// ============================================================================
package ctu_pkg;

  // Sizing
  localparam int NUM_DOMAINS    = 4;
  localparam int NUM_PORTS      = 4;
  localparam int NUM_LANES      = 4;
  localparam int SLOTS          = 64;
  localparam int SLOTS_PER_DOM  = SLOTS / NUM_DOMAINS;
  localparam int ENTRIES        = 256;
  localparam int DOM_W          = 4;
  localparam int CYCLE_W        = 16;
  localparam int CREDIT_W       = 5;

  // Flit and beat widths
  localparam int FLIT_W         = 128;
  localparam int BEAT_W         = 128;
  localparam int SIG_BEAT_W     = 112;
  localparam int SIG_PKT_W      = 448;
  localparam int ENTRY_W        = 128;
  localparam int ENTRY_DATA_W   = 120;

  // Flit types, header bits [2:0]
  localparam logic [2:0] FLIT_IDLE   = 3'd0;
  localparam logic [2:0] FLIT_PACKET = 3'd1;
  localparam logic [2:0] FLIT_CREDIT = 3'd2;

  // Training lane word: TRAIN_CODE in [31:16], ack in [8], sequence in [2:0]
  localparam logic [15:0] TRAIN_CODE = 16'h7E5A;

  // CRC-32
  localparam logic [31:0] CRC_POLY   = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT   = 32'hFFFF_FFFF;

  // Fabric beat fields
  localparam int BEAT_DOM_LSB    = 112;
  localparam int BEAT_PORT_LSB   = 116;
  localparam int BEAT_INDEX_LSB  = 118;
  localparam int BEAT_CYCLE_LSB  = 120;
  localparam int BEAT_UNCORR_BIT = 126;

  // Event vector of a port, one pulse each
  localparam int EV_RX_PACKET    = 0;
  localparam int EV_TX_PACKET    = 1;
  localparam int EV_LINK_ERROR   = 2;
  localparam int EV_ECC_CORR     = 3;
  localparam int EV_ECC_UNCORR   = 4;
  localparam int EV_SEQ_ERROR    = 5;
  localparam int EV_LINK_DOWN    = 6;
  localparam int NUM_EVENTS      = 7;

  // Event counters of a port: the port's own events, then fabric errors
  localparam int EV_FAB_ERROR    = 7;
  localparam int NUM_COUNTS      = 8;

endpackage
