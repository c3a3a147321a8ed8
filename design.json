{
  "top": "fpn_merge",
  "files": [
    "rtl/fpn_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/stream_fifo.sv",
    "rtl/weight_queue.sv",
    "rtl/requant_lane.sv",
    "rtl/feat_ingress.sv",
    "rtl/skip_ingress.sv",
    "rtl/wgt_ingress.sv",
    "rtl/wgt_regs.sv",
    "rtl/lat_array.sv",
    "rtl/merge_unit.sv",
    "rtl/smooth_array.sv",
    "rtl/out_requant.sv",
    "rtl/out_egress.sv",
    "rtl/sequencer.sv",
    "rtl/cfg_regs.sv",
    "rtl/fpn_merge.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "fpn_merge_tb",
    "files": [
      "tb/fpn_merge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=bank_rotation",
      "+test=skip_ahead",
      "+test=two_channels",
      "+test=resets",
      "+test=backpressure",
      "+test=channels",
      "+test=formats",
      "+test=pyramid",
      "+test=odd_height",
      "+test=framing",
      "+test=done_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/fpn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
