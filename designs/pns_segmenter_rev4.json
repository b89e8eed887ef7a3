{
  "top": "pns_segmenter",
  "files": [
    "build/rev4/src/rtl/pns_pkg.sv",
    "build/rev4/src/rtl/axil_slave.sv",
    "build/rev4/src/rtl/band_energy.sv",
    "build/rev4/src/rtl/bit_sync.sv",
    "build/rev4/src/rtl/classifier.sv",
    "build/rev4/src/rtl/clock_gate.sv",
    "build/rev4/src/rtl/column_transform.sv",
    "build/rev4/src/rtl/control_regs.sv",
    "build/rev4/src/rtl/defect_count.sv",
    "build/rev4/src/rtl/defect_flag.sv",
    "build/rev4/src/rtl/distance_unit.sv",
    "build/rev4/src/rtl/line_buffers.sv",
    "build/rev4/src/rtl/min_select.sv",
    "build/rev4/src/rtl/noise_tracker.sv",
    "build/rev4/src/rtl/pixel_input.sv",
    "build/rev4/src/rtl/pixel_output.sv",
    "build/rev4/src/rtl/pns_segmenter.sv",
    "build/rev4/src/rtl/prefix_adder.sv",
    "build/rev4/src/rtl/reset_clear.sv",
    "build/rev4/src/rtl/reset_sync.sv",
    "build/rev4/src/rtl/row_transform.sv",
    "build/rev4/src/rtl/sram_line.sv",
    "build/rev4/src/rtl/variance_update.sv",
    "build/rev4/src/rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "axil_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pns_segmenter_tb",
    "files": [
      "build/rev4/src/tb/pns_segmenter_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev4/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=same_class_runs",
      "+test=edges",
      "+test=realign",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=registers",
      "+test=defect_seen"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pns_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings_175.tcl",
    "sdc": [
      "constraints/pns_segmenter_175.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
