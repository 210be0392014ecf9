{
  "top": "rdc_top",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_actuator_ctrl.sv",
    "rtl/rdc_axi_slave.sv",
    "rtl/rdc_carry_save_add.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_correlator.sv",
    "rtl/rdc_csa_stage.sv",
    "rtl/rdc_detector.sv",
    "rtl/rdc_detector_out.sv",
    "rtl/rdc_farrow.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_gain_loop.sv",
    "rtl/rdc_lms_gradient.sv",
    "rtl/rdc_lms_update.sv",
    "rtl/rdc_reader.sv",
    "rtl/rdc_reg_decode.sv",
    "rtl/rdc_regfile.sv",
    "rtl/rdc_request_register.sv",
    "rtl/rdc_reset_pipe.sv",
    "rtl/rdc_sample_stream.sv",
    "rtl/rdc_sync_arbiter.sv",
    "rtl/rdc_tile.sv",
    "rtl/rdc_tile_settings.sv",
    "rtl/rdc_timing_loop.sv",
    "rtl/rdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "axi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rdc_top_tb",
    "files": [
      "tb/rdc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phase_step",
      "+test=r1_pi_delay0",
      "+test=r1_pi_delay7",
      "+test=r2_reset_stopped",
      "+test=r4_sync_phases",
      "+test=r5_restart",
      "+test=r6_coef_writes",
      "+test=r7_batches",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=port_collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdc_model.py",
  "macros": [
    "rdc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdc_top_1600_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": 15
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
