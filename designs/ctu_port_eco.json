{
  "top": "ctu_port",
  "files": [
    "build/eco/src/rtl/ctu_pkg.sv",
    "build/eco/src/rtl/ctu_clock_gate.sv",
    "build/eco/src/rtl/ctu_crc32_step.sv",
    "build/eco/src/rtl/ctu_credit.sv",
    "build/eco/src/rtl/ctu_link.sv",
    "build/eco/src/rtl/ctu_mbist.sv",
    "build/eco/src/rtl/ctu_mbist_bank.sv",
    "build/eco/src/rtl/ctu_phy_rx.sv",
    "build/eco/src/rtl/ctu_port.sv",
    "build/eco/src/rtl/ctu_queue.sv",
    "build/eco/src/rtl/ctu_queue_ctrl.sv",
    "build/eco/src/rtl/ctu_rx_packet.sv",
    "build/eco/src/rtl/ctu_secded_decode.sv",
    "build/eco/src/rtl/ctu_secded_encode.sv",
    "build/eco/src/rtl/ctu_sram_128x64.sv",
    "build/eco/src/rtl/ctu_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ctu_tb",
    "files": [
      "build/eco/src/rtl/ctu.sv",
      "build/eco/src/rtl/ctu_apb_slave.sv",
      "build/eco/src/rtl/ctu_event_counters.sv",
      "build/eco/src/rtl/ctu_hub.sv",
      "build/eco/src/rtl/ctu_regfile.sv",
      "build/eco/src/rtl/ctu_release.sv",
      "build/eco/src/rtl/ctu_reset_sync.sv",
      "build/eco/src/rtl/ctu_rr_pick.sv",
      "build/eco/src/rtl/ctu_rx_xbar.sv",
      "build/eco/src/rtl/ctu_sched.sv",
      "build/eco/src/rtl/ctu_skid.sv",
      "build/eco/src/rtl/ctu_sync.sv",
      "build/eco/src/rtl/ctu_tx_xbar.sv",
      "build/eco/src/tb/ctu_ref.sv",
      "build/eco/src/tb/ctu_tb_partner.sv",
      "build/eco/src/tb/ctu_tb_fabric.sv",
      "build/eco/src/tb/ctu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fabout_stall+fabout_resume",
      "+test=credit",
      "+test=link_error",
      "+test=partner_reset+credit_split",
      "+test=core_reset+apb_reset",
      "+test=registers+mbist +sram_flip_key=5EC0DED1 +sram_flip_bits=1000",
      "+test=link_up",
      "+test=fab_error+lane_order+fabin_rate",
      "+test=ecc_count +sram_upset_all=1",
      "+test=restart+credit_wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/ctu_ref.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ctu_port.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
