{
  "top": "sme_tile",
  "files": [
    "rtl/sme_pkg.sv",
    "rtl/sme_clock_gate.sv",
    "rtl/sme_lane_carry_save.sv",
    "rtl/sme_lane_multiplier.sv",
    "rtl/sme_lane_product_sum.sv",
    "rtl/sme_lane.sv",
    "rtl/sme_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sme_engine_tb",
    "files": [
      "rtl/sme_sync2.sv",
      "rtl/sme_reset_sync.sv",
      "rtl/sme_skid_buffer.sv",
      "rtl/sme_sequencer.sv",
      "rtl/sme_issue_pipe.sv",
      "rtl/sme_requantizer.sv",
      "rtl/sme_pass_tracker.sv",
      "rtl/sme_result_fifo.sv",
      "rtl/sme_core_config.sv",
      "rtl/sme_apb_regs.sv",
      "rtl/sme_engine.sv",
      "tb/sme_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_r0_c0",
    "plusargs": [
      "+test=workload",
      "+test=k4096 +seed=2",
      "+test=k1024_stress +seed=3",
      "+test=config",
      "+test=align +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=reset_min +kind=0 +seed=8",
      "+test=reset_min +kind=1 +seed=9",
      "+test=reset_min +kind=2 +seed=10",
      "+test=golden,requant",
      "+test=sat"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sme_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sme_tile/config.mk",
    "sdc": [
      "constraints/sme_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
