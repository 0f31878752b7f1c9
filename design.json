{
  "top": "kluang_ifc",
  "files": [
    "rtl/kl_pkg.sv",
    "rtl/kl_aging.sv",
    "rtl/kl_clock_gate.sv",
    "rtl/kl_ctx_buffer.sv",
    "rtl/kl_dot11_convert.sv",
    "rtl/kl_flow_hash.sv",
    "rtl/kl_flow_table.sv",
    "rtl/kl_flow_way.sv",
    "rtl/kl_hdr_rx.sv",
    "rtl/kl_hit_select.sv",
    "rtl/kl_insert_rx.sv",
    "rtl/kl_l3l4_parse.sv",
    "rtl/kl_marker.sv",
    "rtl/kl_miss_tx.sv",
    "rtl/kl_regport.sv",
    "rtl/kl_reset_sync.sv",
    "rtl/kl_result_tx.sv",
    "rtl/kl_secded_dec.sv",
    "rtl/kl_secded_enc.sv",
    "rtl/kl_slot_arbiter.sv",
    "rtl/kl_sram_256x256.sv",
    "rtl/kl_sram_256x32.sv",
    "rtl/kl_sram_256x64.sv",
    "rtl/kl_sram_64x256.sv",
    "rtl/kl_sync.sv",
    "rtl/kluang_ifc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kluang_ifc_tb",
    "files": [
      "tb/kl_ref_model.sv",
      "tb/kl_frame.sv",
      "tb/kluang_ifc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parse",
      "+test=registers",
      "+test=backpressure",
      "+test=ecc",
      "+test=aging_handover",
      "+test=key_race",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_edges",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/kl_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
