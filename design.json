{
  "top": "luma_mc",
  "files": [
    "rtl/lmc_icg.v",
    "rtl/lmc_sync.v",
    "rtl/lmc_rst_sync.v",
    "rtl/lmc_mem_tile.v",
    "rtl/lmc_mem_side.v",
    "rtl/lmc_mem_fref.v",
    "rtl/lmc_mem_resid.v",
    "rtl/lmc_skid.v",
    "rtl/lmc_in_skid.v",
    "rtl/lmc_regs.v",
    "rtl/lmc_fill.v",
    "rtl/lmc_tcache.v",
    "rtl/lmc_seq_rec.v",
    "rtl/lmc_seq_issue.v",
    "rtl/lmc_seq_strip.v",
    "rtl/lmc_seq_check.v",
    "rtl/lmc_seq.v",
    "rtl/lmc_align.v",
    "rtl/lmc_upsamp.v",
    "rtl/lmc_interp.v",
    "rtl/lmc_comb.v",
    "rtl/luma_mc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "lmc_tb",
    "files": [
      "tb/lmc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=edges",
      "+test=weights",
      "+test=lists",
      "+test=fills",
      "+test=order",
      "+test=resid",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=regs",
      "+test=size_race"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lmc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": 168
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
