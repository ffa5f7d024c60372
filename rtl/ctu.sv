// ============================================================================
// ctu.sv : Incheon-CTU top level
// ============================================================================
module ctu
  import ctu_pkg::*;
(
  // Clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    apb_pclk,
  input  logic                    apb_presetn,

  // PHY
  input  logic [127:0]            phy0_rx_data,
  input  logic [3:0]              phy0_rx_lock,
  output logic [127:0]            phy0_tx_data,
  input  logic [127:0]            phy1_rx_data,
  input  logic [3:0]              phy1_rx_lock,
  output logic [127:0]            phy1_tx_data,
  input  logic [127:0]            phy2_rx_data,
  input  logic [3:0]              phy2_rx_lock,
  output logic [127:0]            phy2_tx_data,
  input  logic [127:0]            phy3_rx_data,
  input  logic [3:0]              phy3_rx_lock,
  output logic [127:0]            phy3_tx_data,

  // Fabric
  input  logic [3:0]              fab_in_valid,
  output logic [3:0]              fab_in_ready,
  input  logic [511:0]            fab_in_data,
  output logic [3:0]              fab_out_valid,
  input  logic [3:0]              fab_out_ready,
  output logic [511:0]            fab_out_data,
  output logic [NUM_DOMAINS-1:0]  dom_en,

  // APB4
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  input  logic [2:0]              apb_pprot,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    irq,

  // Test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [22:0]             scan_in,
  output logic [22:0]             scan_out
);
endmodule
