{
  "top": "smmu_tu",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/skid_buffer.sv",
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
    "rtl/tu/tu_write_data.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "smmu_tu_tb",
    "files": [
      "tb/tu/smmu_tu_tb_pkg.sv",
      "tb/tu/axi_protocol_checker.sv",
      "tb/tu/axi_memory_model.sv",
      "tb/tu/smmu_tu_scoreboard.sv",
      "tb/tu/smmu_tu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=fill_race",
      "+test=faults",
      "+test=invalidate",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=7",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/smmu_tu/config.mk",
    "sdc": [
      "constraints/smmu_tu_func.sdc"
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