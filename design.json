{
  "top": "tjd",
  "files": [
    "rtl/tjd_clock_gate.sv",
    "rtl/tjd_sync.sv",
    "rtl/tjd_reset_sync.sv",
    "rtl/tjd_sram_256x32.sv",
    "rtl/tjd_sram_256x64.sv",
    "rtl/tjd_sram_64x256.sv",
    "rtl/tjd_input.sv",
    "rtl/tjd_bmu_slice.sv",
    "rtl/tjd_bmu.sv",
    "rtl/tjd_branch.sv",
    "rtl/tjd_acs_node.sv",
    "rtl/tjd_acs.sv",
    "rtl/tjd_survivor.sv",
    "rtl/tjd_traceback.sv",
    "rtl/tjd_delay.sv",
    "rtl/tjd_lookup.sv",
    "rtl/tjd_adapt.sv",
    "rtl/tjd_regs.sv",
    "rtl/tjd_ahb.sv",
    "rtl/tjd_cdc_bridge.sv",
    "rtl/tjd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tjd_tb",
    "files": [
      "tb/tjd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps_fill",
      "+test=zones",
      "+test=regs",
      "+test=resets",
      "+test=extremes",
      "+test=targets",
      "+test=lookup",
      "+test=zone_timing",
      "+test=reset_edge",
      "+test=short_gaps",
      "+test=ahb_reset_busy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tjd_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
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
    "documents": []
  }
}
