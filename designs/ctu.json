{
  "top": "ctu",
  "files": [
    "rtl/ctu_pkg.sv",
    "rtl/ctu.sv",
    "rtl/ctu_apb_slave.sv",
    "rtl/ctu_clock_gate.sv",
    "rtl/ctu_crc32_step.sv",
    "rtl/ctu_credit.sv",
    "rtl/ctu_event_counters.sv",
    "rtl/ctu_hub.sv",
    "rtl/ctu_link.sv",
    "rtl/ctu_mbist.sv",
    "rtl/ctu_mbist_bank.sv",
    "rtl/ctu_phy_rx.sv",
    "rtl/ctu_port.sv",
    "rtl/ctu_queue.sv",
    "rtl/ctu_queue_ctrl.sv",
    "rtl/ctu_regfile.sv",
    "rtl/ctu_release.sv",
    "rtl/ctu_reset_sync.sv",
    "rtl/ctu_rr_pick.sv",
    "rtl/ctu_rx_packet.sv",
    "rtl/ctu_rx_xbar.sv",
    "rtl/ctu_sched.sv",
    "rtl/ctu_secded_decode.sv",
    "rtl/ctu_secded_encode.sv",
    "rtl/ctu_skid.sv",
    "rtl/ctu_sram_128x64.sv",
    "rtl/ctu_sync.sv",
    "rtl/ctu_tx.sv",
    "rtl/ctu_tx_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctu_tb",
    "files": [
      "tb/ctu_ref.sv",
      "tb/ctu_tb_partner.sv",
      "tb/ctu_tb_fabric.sv",
      "tb/ctu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency+release_rate",
      "+test=fabout_stall+fabout_resume",
      "+test=credit",
      "+test=link_error+discard",
      "+test=partner_reset+credit_split+flush_order",
      "+test=core_reset+apb_reset+apb_refusal",
      "+test=registers+mbist+queue_code +sram_flip_key=5EC0DED1 +sram_flip_bits=1000 +sram_flip_code=C0DE5E",
      "+test=link_up+flush_preset+ack_hold",
      "+test=fab_error+lane_order+fabin_rate+beat_index",
      "+test=ecc_count +sram_upset_all=1",
      "+test=restart+credit_wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctu_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "ctu_port",
    "ctu_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ctu.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
