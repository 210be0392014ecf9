{
  "top": "rdc_tile",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_correlator.sv",
    "rtl/rdc_csa_stage.sv",
    "rtl/rdc_detector.sv",
    "rtl/rdc_farrow.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_lms_gradient.sv",
    "rtl/rdc_sample_stream.sv",
    "rtl/rdc_tile.sv",
    "rtl/rdc_tile_settings.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rdc_tile_tb",
    "files": [
      "tb/rdc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tile_workload",
      "+test=tile_settings",
      "+test=tile_datapath",
      "+test=tile_datapath_p2",
      "+test=tile_farrow",
      "+test=tile_farrow_p0",
      "+test=tile_farrow_p1",
      "+test=tile_lms_saturation",
      "+test=tile_batch_code"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdc_tile_1600_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
