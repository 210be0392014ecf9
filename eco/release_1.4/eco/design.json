{
  "top": "rdc_top",
  "files": [
    "build/eco/src/rtl/rdc_pkg.sv",
    "build/eco/src/rtl/rdc_actuator_ctrl.sv",
    "build/eco/src/rtl/rdc_axi_slave.sv",
    "build/eco/src/rtl/rdc_clock_gate.sv",
    "build/eco/src/rtl/rdc_correlator.sv",
    "build/eco/src/rtl/rdc_csa_stage.sv",
    "build/eco/src/rtl/rdc_detector.sv",
    "build/eco/src/rtl/rdc_detector_out.sv",
    "build/eco/src/rtl/rdc_farrow.sv",
    "build/eco/src/rtl/rdc_fir.sv",
    "build/eco/src/rtl/rdc_gain_loop.sv",
    "build/eco/src/rtl/rdc_lms_gradient.sv",
    "build/eco/src/rtl/rdc_lms_update.sv",
    "build/eco/src/rtl/rdc_reader.sv",
    "build/eco/src/rtl/rdc_reg_decode.sv",
    "build/eco/src/rtl/rdc_regfile.sv",
    "build/eco/src/rtl/rdc_request_register.sv",
    "build/eco/src/rtl/rdc_reset_pipe.sv",
    "build/eco/src/rtl/rdc_sample_stream.sv",
    "build/eco/src/rtl/rdc_sync_arbiter.sv",
    "build/eco/src/rtl/rdc_tile.sv",
    "build/eco/src/rtl/rdc_tile_settings.sv",
    "build/eco/src/rtl/rdc_timing_loop.sv",
    "build/eco/src/rtl/rdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "axi_clk",
      "period_ns": 1.36,
      "target_ns": 1.36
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
      "build/eco/src/tb/rdc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=phase_step +cases=build/eco/src/tests/cases",
      "+test=r1_pi_delay0 +cases=build/eco/src/tests/cases",
      "+test=r1_pi_delay7 +cases=build/eco/src/tests/cases",
      "+test=r2_reset_stopped +cases=build/eco/src/tests/cases",
      "+test=r4_sync_phases +cases=build/eco/src/tests/cases",
      "+test=r5_restart +cases=build/eco/src/tests/cases",
      "+test=r6_coef_writes +cases=build/eco/src/tests/cases",
      "+test=r7_batches +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=axi_reset +cases=build/eco/src/tests/cases",
      "+test=port_collisions +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/rdc_model.py",
  "macros": [
    "rdc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdc_top_func.sdc"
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
