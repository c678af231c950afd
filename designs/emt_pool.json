{
  "top": "emt_pool",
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
    "rtl/emt_sram_256x128.sv",
    "rtl/emt_bist_march.sv",
    "rtl/emt_pool.sv",
    "rtl/emt_clock_ctrl.sv",
    "rtl/emt_clock_gate.sv",
    "rtl/emt_clock_mux.sv",
    "rtl/emt_reset_mux.sv",
    "rtl/emt_reset_ctrl.sv",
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
    "rtl/emt_rf_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emt_tb",
    "files": [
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
    "emt_part",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/emt_pool/config.mk",
    "sdc": [
      "constraints/emt_pool/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
