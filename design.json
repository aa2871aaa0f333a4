{
  "top": "cleavers_cs",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/sram_512x64.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_window.sv",
    "rtl/code_table.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_sched.sv",
    "rtl/bin_bank.sv",
    "rtl/bin_update.sv",
    "rtl/cand_sorter.sv",
    "rtl/cand_capture.sv",
    "rtl/confirm.sv",
    "rtl/cmd_link.sv",
    "rtl/rpt_link.sv",
    "rtl/search_ctrl.sv",
    "rtl/cleavers_cs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "sample_clk",
      "period_ns": 48.828,
      "target_ns": 48.828
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cleavers_cs_tb",
    "files": [
      "tb/cleavers_cs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/workload.txt",
      "+test=search +case=tests/cases/normal.txt",
      "+test=search +case=tests/cases/random_1.txt",
      "+test=search +case=tests/cases/random_2.txt",
      "+test=reset_core +case=tests/cases/normal.txt",
      "+test=reset_sample +case=tests/cases/normal.txt",
      "+test=reset_both +case=tests/cases/random_1.txt",
      "+test=link",
      "+test=binread +case=tests/cases/normal.txt",
      "+test=search +case=tests/cases/r1_decay.txt",
      "+test=search +case=tests/cases/quadruple.txt",
      "+test=search +case=tests/cases/alignment.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cleavers_cs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cleavers_cs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
