{
  "top": "noc_router",
  "files": ["rtl/rtr_pkg.sv", "rtl/rtr_sync.sv", "rtl/rtr_reset_sync.sv", "rtl/rtr_clock_gate.sv",
            "rtl/rtr_sram_2p.sv", "rtl/rtr_input_stage.sv", "rtl/rtr_queue_manager.sv",
            "rtl/rtr_regulator.sv", "rtl/rtr_allocator.sv", "rtl/rtr_crossbar.sv",
            "rtl/rtr_config.sv", "rtl/noc_router.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
             {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "noc_router_tb",
            "files": ["tb/rtr_tb_pkg.sv", "tb/rtr_ref_model.sv", "tb/noc_router_tb.sv"],
            "inc": ["tb"], "data": ["tb/noc_router_tests.svh", "tb/noc_router_reset_tests.svh"], "seconds": 10, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=r_tests", "+test=r_resets", "+test=review", "+test=ecc",
                         "+test=regs", "+test=resets", "+test=reprogram", "+test=model", "+test=buckets",
                         "+test=random +seed=1", "+test=random +seed=2"]},
  "spec": "doc/plan.rst",
  "model": "tb/rtr_ref_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_output_payload_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
