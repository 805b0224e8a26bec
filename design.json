{
  "top": "softshell_dce",
  "files": [
    "rtl/dce_reset_sync.sv",
    "rtl/dce_reset_tree.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_sram.sv",
    "rtl/dce_stream_loader.sv",
    "rtl/dce_stream_packer.sv",
    "rtl/dce_tile_buffers.sv",
    "rtl/dce_window_gather.sv",
    "rtl/dce_normalizer.sv",
    "rtl/dce_pixel_lane.sv",
    "rtl/dce_sequencer.sv",
    "rtl/softshell_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "softshell_dce_tb",
    "files": [
      "tb/softshell_dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=config",
      "+test=skid",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=extremes",
      "+test=stalls +seed=3 +case=workload",
      "+test=reset_load",
      "+test=reset_compute",
      "+test=reset_unload",
      "+test=reset_random +seed=4",
      "+test=reset_random +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
