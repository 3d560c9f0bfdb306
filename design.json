{
  "top": "aegaeon_fcp",
  "files": [
    "rtl/fcp_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/counter_mirror.sv",
    "rtl/crc16_beat.sv",
    "rtl/crc64_beat.sv",
    "rtl/crc64_finish.sv",
    "rtl/crc64_state.sv",
    "rtl/data_queue_ram.sv",
    "rtl/dev_replay_ram.sv",
    "rtl/dev_rx.sv",
    "rtl/dev_tx.sv",
    "rtl/gray_pointer_rx.sv",
    "rtl/gray_pointer_tx.sv",
    "rtl/hdr_bank_ram.sv",
    "rtl/host_replay_ram.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/msg_pack.sv",
    "rtl/msg_pack_choose.sv",
    "rtl/msg_pack_rows.sv",
    "rtl/msg_pack_slots.sv",
    "rtl/msg_order_table.sv",
    "rtl/msg_pack_window.sv",
    "rtl/msg_queue.sv",
    "rtl/msg_unpack.sv",
    "rtl/msg_unpack_gather.sv",
    "rtl/msg_unpack_line.sv",
    "rtl/msg_unpack_skid.sv",
    "rtl/occ.sv",
    "rtl/reset_handshake.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_pulse_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/aegaeon_fcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sw_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "dev_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "sw_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dev_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aegaeon_fcp_tb",
    "files": [
      "tb/fcp_tb_pkg.sv",
      "tb/link_agent_pkg.sv",
      "tb/link_peer.sv",
      "tb/aegaeon_fcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=west_crc",
      "+test=east_crc",
      "+test=credits",
      "+test=sw_reset +seed=2",
      "+test=dev_reset +seed=4",
      "+test=apb",
      "+test=link_drop",
      "+test=cache",
      "+test=mixed +seed=3",
      "+test=replay_cases",
      "+test=credit_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fcp_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_w2e_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}