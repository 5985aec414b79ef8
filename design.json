{
  "top": "bsd",
  "files": [
    "rtl/bsd_pkg.sv",
    "rtl/bsd.sv",
    "rtl/bsd_ahb.sv",
    "rtl/bsd_barrier.sv",
    "rtl/bsd_cdc.sv",
    "rtl/bsd_cfg.sv",
    "rtl/bsd_commit.sv",
    "rtl/bsd_commit_buffer.sv",
    "rtl/bsd_ingress.sv",
    "rtl/bsd_lane.sv",
    "rtl/bsd_sorter.sv",
    "rtl/bsd_sram_128x64.sv",
    "rtl/bsd_sram_256x128.sv",
    "rtl/bsd_sram_256x64.sv",
    "rtl/bsd_sync2.sv",
    "rtl/bsd_trace.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bsd_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=walklimit",
      "+test=blanks_ties",
      "+test=names",
      "+test=interleave +gaps +ready_random +seed=3",
      "+test=trace +ready_random +seed=5",
      "+test=ahb +sram_fill",
      "+test=protocol",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both +seed=7 +random_start +verilator+rand+reset+2 +verilator+seed+3 +por_core=10 +por_bus=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bsd.sdc"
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
