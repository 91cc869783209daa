{
  "top": "sechura_cfa",
  "files": [
    "rtl/cfa_sync.sv",
    "rtl/cfa_reset_sync.sv",
    "rtl/cfa_clock_gate.sv",
    "rtl/cfa_sram_64x256.sv",
    "rtl/cfa_gradient.sv",
    "rtl/cfa_interpolate.sv",
    "rtl/cfa_refine.sv",
    "rtl/cfa_cac_estimate.sv",
    "rtl/cfa_resample.sv",
    "rtl/cfa_raw_buffer.sv",
    "rtl/cfa_rgb_buffer.sv",
    "rtl/cfa_frame_ctrl.sv",
    "rtl/cfa_top.sv",
    "rtl/cfa_ahb_regs.sv",
    "rtl/cfa_settings_tx.sv",
    "rtl/cfa_settings_rx.sv",
    "rtl/cfa_status.sv",
    "rtl/sechura_cfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sechura_cfa_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/sechura_cfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stripes",
      "+test=bayer",
      "+test=windows",
      "+test=short_stripe",
      "+test=line_error",
      "+test=sof_grid",
      "+test=registers",
      "+test=settings",
      "+test=fabric_reset",
      "+test=pixel_reset",
      "+test=pixel_reset_phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cfa_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_sechura_cfa.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OMAP44xx ISS IPIPE register map"
    ]
  }
}
