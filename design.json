{
  "top": "tredegar_sre",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_counters.sv",
    "rtl/sre_egress.sv",
    "rtl/sre_header_builder.sv",
    "rtl/sre_header_queue.sv",
    "rtl/sre_ingress.sv",
    "rtl/sre_insertion.sv",
    "rtl/sre_lookup.sv",
    "rtl/sre_payload_fifo.sv",
    "rtl/sre_reset_ctrl.sv",
    "rtl/sre_reversal.sv",
    "rtl/sre_ring_node.sv",
    "rtl/sre_segment_pool.sv",
    "rtl/sre_sram_2048x39.sv",
    "rtl/sre_sram_256x128.sv",
    "rtl/sre_sram_64x256.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_table_access.sv",
    "rtl/tredegar_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "model/sre_model_pkg.sv",
      "tb/sre_ports.sv",
      "tb/sre_bench_pkg.sv",
      "tb/tredegar_sre_tb.sv"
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
  "model": "model/sre_model_pkg.sv",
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