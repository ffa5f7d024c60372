// ============================================================================
// open_gate.sv : one queue macro clocked on every shift edge
// ============================================================================
module scan_macro_fault;
  initial force scan_shift_tb.dut.\u_queue.g_bank[1].u_sram_low.u_macro .wclk = scan_shift_tb.shift_clk;
endmodule

bind scan_shift_tb scan_macro_fault fault ();
