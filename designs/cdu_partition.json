{
  "top": "cdu_partition",
  "files": [
    "rtl/cdu_pkg.sv",
    "rtl/cdu_arrival.sv",
    "rtl/cdu_clock_gate.sv",
    "rtl/cdu_cluster.sv",
    "rtl/cdu_hist_bank.sv",
    "rtl/cdu_hit_cdc.sv",
    "rtl/cdu_lane.sv",
    "rtl/cdu_part_regs.sv",
    "rtl/cdu_partition.sv",
    "rtl/cdu_reset_sync.sv",
    "rtl/cdu_retire_merge.sv",
    "rtl/cdu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_bx",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdu_tb",
    "files": [
      "rtl/cdu_cfg.sv",
      "rtl/cdu_filer.sv",
      "rtl/cdu_merge.sv",
      "rtl/cdu_road.sv",
      "rtl/cdu_road_port.sv",
      "rtl/cdu_seed_port.sv",
      "rtl/cdu_store_bank.sv",
      "rtl/cdu_top.sv",
      "tb/cdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=8.002",
      "+test=resets +period_ns=8.002",
      "+test=config +period_ns=8.002",
      "+test=errors +period_ns=8.002",
      "+test=filter +period_ns=8.002",
      "+test=clusters +period_ns=8.002",
      "+test=filing +period_ns=8.002",
      "+test=latency +period_ns=8.002",
      "+test=cdc +period_ns=8.002",
      "+test=spread +period_ns=8.002",
      "+test=parity +period_ns=8.002",
      "+test=cdc +cases=tests/cases/exact_windows +period_ns=8.70"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/cdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdu_partition.mk",
    "sdc": [
      "constraints/cdu_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_lost",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
