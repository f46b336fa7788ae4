{
  "top": "noc_router",
  "files": [
    "build/noc_router/eco2/src/rtl/rtr_pkg.sv",
    "build/noc_router/eco2/src/rtl/rtr_sync.sv",
    "build/noc_router/eco2/src/rtl/rtr_reset_sync.sv",
    "build/noc_router/eco2/src/rtl/rtr_clock_gate.sv",
    "build/noc_router/eco2/src/rtl/rtr_sram_2p.sv",
    "build/noc_router/eco2/src/rtl/rtr_input_stage.sv",
    "build/noc_router/eco2/src/rtl/rtr_queue_manager.sv",
    "build/noc_router/eco2/src/rtl/rtr_regulator.sv",
    "build/noc_router/eco2/src/rtl/rtr_allocator.sv",
    "build/noc_router/eco2/src/rtl/rtr_crossbar.sv",
    "build/noc_router/eco2/src/rtl/rtr_config.sv",
    "build/noc_router/eco2/src/rtl/noc_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noc_router_tb",
    "files": [
      "build/noc_router/eco2/src/tb/rtr_tb_pkg.sv",
      "build/noc_router/eco2/src/tb/rtr_ref_model.sv",
      "build/noc_router/eco2/src/tb/noc_router_tb.sv"
    ],
    "inc": [
      "build/noc_router/eco2/src/tb"
    ],
    "data": [
      "build/noc_router/eco2/src/tb/noc_router_tests.svh",
      "build/noc_router/eco2/src/tb/noc_router_reset_tests.svh"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=r_tests",
      "+test=r_resets",
      "+test=review",
      "+test=ecc",
      "+test=regs",
      "+test=resets",
      "+test=reprogram",
      "+test=model",
      "+test=buckets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/noc_router/eco2/src/tb/rtr_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/eco2.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
