{
  "top": "omu",
  "files": [
    "build/dense/rtl/omu.sv",
    "build/dense/rtl/omu_apb.sv",
    "build/dense/rtl/omu_apb_core.sv",
    "build/dense/rtl/omu_calib.sv",
    "build/dense/rtl/omu_centroid.sv",
    "build/dense/rtl/omu_clock_gate.sv",
    "build/dense/rtl/omu_color_buf.sv",
    "build/dense/rtl/omu_feature.sv",
    "build/dense/rtl/omu_label.sv",
    "build/dense/rtl/omu_peak_lane.sv",
    "build/dense/rtl/omu_pixel_in.sv",
    "build/dense/rtl/omu_record_out.sv",
    "build/dense/rtl/omu_registers.sv",
    "build/dense/rtl/omu_reset_sync.sv",
    "build/dense/rtl/omu_result_buf.sv",
    "build/dense/rtl/omu_rf_64x64.sv",
    "build/dense/rtl/omu_sram_2048x39.sv",
    "build/dense/rtl/omu_sram_256x256.sv",
    "build/dense/rtl/omu_sram_256x64.sv",
    "build/dense/rtl/omu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "omu_tb",
    "files": [
      "build/dense/tb/omu_tb.sv",
      "build/dense/tb/omu_tb_apb.sv",
      "build/dense/tb/omu_tb_points.sv",
      "build/dense/tb/omu_tb_records.sv",
      "build/dense/tb/omu_tb_stimulus.sv",
      "tb/macros/fakeram7_2048x39.sv",
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merges",
      "+test=capacity",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=framing",
      "+test=peaks",
      "+test=colour",
      "+test=single_points",
      "+test=label_reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/omu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/dense/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
