{
  "top": "emt_part",
  "files": [
    "rtl/emt_pkg.sv",
    "rtl/emt_part.sv",
    "rtl/emt_part_cfg.sv",
    "rtl/emt_part_counter.sv",
    "rtl/emt_hash_bank.sv",
    "rtl/emt_key_bank.sv",
    "rtl/emt_req_queue.sv",
    "rtl/emt_secded_encode.sv",
    "rtl/emt_secded_decode.sv",
    "rtl/emt_clock_gate.sv",
    "rtl/emt_sram_256x128.sv",
    "rtl/emt_bist_march.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "emt_tb",
    "files": [
      "rtl/emt_pool.sv",
      "rtl/emt_clock_ctrl.sv",
      "rtl/emt_clock_mux.sv",
      "rtl/emt_reset_ctrl.sv",
      "rtl/emt_reset_mux.sv",
      "rtl/emt_sync.sv",
      "rtl/emt_ring_node.sv",
      "rtl/emt_cfg_master.sv",
      "rtl/emt_lookup_port.sv",
      "rtl/emt_crc32c.sv",
      "rtl/emt_hash_issue.sv",
      "rtl/emt_verify_issue.sv",
      "rtl/emt_inflight.sv",
      "rtl/emt_resp_sink.sv",
      "rtl/emt_lookup_port_fifo.sv",
      "rtl/emt_credit_counter.sv",
      "rtl/emt_rf_64x64.sv",
      "model/emt_model_pkg.sv",
      "tb/emt_tb_pkg.sv",
      "tb/emt_tb_port.sv",
      "tb/emt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=false_hit",
      "+test=rewrite",
      "+test=hot_partition",
      "+test=ecc",
      "+test=commands",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=backpressure",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/emt_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/emt_part/config.mk",
    "sdc": [
      "constraints/emt_part/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
