{
  "top": "smmu",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tu/smmu_tu.sv",
    "rtl/tu/tu_issue_control.sv",
    "rtl/tu/tu_lookup.sv",
    "rtl/tu/tu_pending_buffer.sv",
    "rtl/tu/tu_permission_check.sv",
    "rtl/tu/tu_request_select.sv",
    "rtl/tu/tu_response.sv",
    "rtl/tu/tu_round_robin.sv",
    "rtl/tu/tu_utlb.sv",
    "rtl/tu/tu_write_data.sv",
    "rtl/top/smmu.sv",
    "rtl/top/smmu_apb_bridge.sv",
    "rtl/top/smmu_arbiter.sv",
    "rtl/top/smmu_fault_writer.sv",
    "rtl/top/smmu_lookup.sv",
    "rtl/top/smmu_miss_input.sv",
    "rtl/top/smmu_reg_word.sv",
    "rtl/top/smmu_regs.sv",
    "rtl/top/smmu_sequencer.sv",
    "rtl/top/smmu_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smmu_tb",
    "files": [
      "tb/ref/smmu_ref_pkg.sv",
      "tb/top/smmu_tb_pkg.sv",
      "tb/top/axi_protocol_check.sv",
      "tb/top/axi_master_model.sv",
      "tb/top/axi_memory_model.sv",
      "tb/top/walk_memory_model.sv",
      "tb/top/smmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=order",
      "+test=collide",
      "+test=faults",
      "+test=invalidate",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=held_miss",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "smmu_tu"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/smmu/config.mk",
    "sdc": [
      "constraints/smmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}