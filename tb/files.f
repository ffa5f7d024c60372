rtl/ctu_pkg.sv
rtl/ctu.sv
rtl/ctu_apb_slave.sv
rtl/ctu_clock_gate.sv
rtl/ctu_crc32_step.sv
rtl/ctu_credit.sv
rtl/ctu_event_counters.sv
rtl/ctu_hub.sv
rtl/ctu_link.sv
rtl/ctu_mbist.sv
rtl/ctu_mbist_bank.sv
rtl/ctu_phy_rx.sv
rtl/ctu_port.sv
rtl/ctu_queue.sv
rtl/ctu_queue_ctrl.sv
rtl/ctu_regfile.sv
rtl/ctu_release.sv
rtl/ctu_reset_sync.sv
rtl/ctu_rr_pick.sv
rtl/ctu_rx_packet.sv
rtl/ctu_rx_xbar.sv
rtl/ctu_sched.sv
rtl/ctu_secded_decode.sv
rtl/ctu_secded_encode.sv
rtl/ctu_skid.sv
rtl/ctu_sram_128x64.sv
rtl/ctu_sync.sv
rtl/ctu_tx.sv
rtl/ctu_tx_xbar.sv
rtl/macros/fakeregfile_128x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/ctu_ref.sv
tb/ctu_tb_partner.sv
tb/ctu_tb_fabric.sv
tb/ctu_tb.sv
