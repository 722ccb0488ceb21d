{
  "top": "omu",
  "files": [
    "build/compact/rtl/omu.sv",
    "build/compact/rtl/omu_apb.sv",
    "build/compact/rtl/omu_apb_core.sv",
    "build/compact/rtl/omu_calib.sv",
    "build/compact/rtl/omu_centroid.sv",
    "build/compact/rtl/omu_clock_gate.sv",
    "build/compact/rtl/omu_color_buf.sv",
    "build/compact/rtl/omu_feature.sv",
    "build/compact/rtl/omu_label.sv",
    "build/compact/rtl/omu_peak_lane.sv",
    "build/compact/rtl/omu_pixel_in.sv",
    "build/compact/rtl/omu_record_out.sv",
    "build/compact/rtl/omu_registers.sv",
    "build/compact/rtl/omu_reset_sync.sv",
    "build/compact/rtl/omu_result_buf.sv",
    "build/compact/rtl/omu_rf_64x64.sv",
    "build/compact/rtl/omu_sram_2048x39.sv",
    "build/compact/rtl/omu_sram_256x256.sv",
    "build/compact/rtl/omu_sram_256x64.sv",
    "build/compact/rtl/omu_sync.sv"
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
      "build/fix/tb/omu_tb.sv",
      "build/fix/tb/omu_tb_apb.sv",
      "build/fix/tb/omu_tb_points.sv",
      "build/fix/tb/omu_tb_records.sv",
      "build/fix/tb/omu_tb_stimulus.sv",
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
      "+test=profile_wrap"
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
      "build/compact/func.sdc"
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
