{
  "top": "tredegar_sre",
  "files": [
    "build/1200/eco/src/rtl/sre_pkg.sv",
    "build/1200/eco/src/rtl/sre_clock_gate.sv",
    "build/1200/eco/src/rtl/sre_counters.sv",
    "build/1200/eco/src/rtl/sre_egress.sv",
    "build/1200/eco/src/rtl/sre_header_builder.sv",
    "build/1200/eco/src/rtl/sre_header_queue.sv",
    "build/1200/eco/src/rtl/sre_ingress.sv",
    "build/1200/eco/src/rtl/sre_insertion.sv",
    "build/1200/eco/src/rtl/sre_lookup.sv",
    "build/1200/eco/src/rtl/sre_payload_fifo.sv",
    "build/1200/eco/src/rtl/sre_reset_ctrl.sv",
    "build/1200/eco/src/rtl/sre_reversal.sv",
    "build/1200/eco/src/rtl/sre_ring_node.sv",
    "build/1200/eco/src/rtl/sre_segment_pool.sv",
    "build/1200/eco/src/rtl/sre_sram_2048x39.sv",
    "build/1200/eco/src/rtl/sre_sram_256x128.sv",
    "build/1200/eco/src/rtl/sre_sram_64x256.sv",
    "build/1200/eco/src/rtl/sre_sync.sv",
    "build/1200/eco/src/rtl/sre_table_access.sv",
    "build/1200/eco/src/rtl/tredegar_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tredegar_sre_tb",
    "files": [
      "build/1200/eco/src/model/sre_model_pkg.sv",
      "build/1200/eco/src/tb/sre_ports.sv",
      "build/1200/eco/src/tb/sre_bench_pkg.sv",
      "build/1200/eco/src/tb/tredegar_sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=lists",
      "+test=errors",
      "+test=tables",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stall",
      "+test=pulses",
      "+test=mix +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/1200/eco/src/model/sre_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
