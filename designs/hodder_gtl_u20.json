{
  "top": "hodder_gtl",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/obj_in.sv",
    "rtl/object_rf.sv",
    "rtl/crossbar.sv",
    "rtl/seq.sv",
    "rtl/cond_unit.sv",
    "rtl/pair_mass.sv",
    "rtl/cluster.sv",
    "rtl/reduce.sv",
    "rtl/apb_slave.sv",
    "rtl/regs.sv",
    "rtl/hodder_gtl.sv"
  ],
  "inc": [],
  "defines": {
    "GTL_NUM_UNITS": "20"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hodder_gtl_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/hodder_gtl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=random",
      "+test=contract",
      "+test=mass",
      "+test=errors",
      "+test=modes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=readback",
      "+test=test_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gtl_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A real-time visual processing system using a general-purpose vision chip"
    ]
  }
}
