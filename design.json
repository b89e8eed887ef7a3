{
  "top": "pns_segmenter",
  "files": [
    "rtl/pns_pkg.sv",
    "rtl/axil_slave.sv",
    "rtl/band_energy.sv",
    "rtl/bit_sync.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/column_transform.sv",
    "rtl/control_regs.sv",
    "rtl/defect_flag.sv",
    "rtl/distance_unit.sv",
    "rtl/line_buffers.sv",
    "rtl/min_select.sv",
    "rtl/noise_tracker.sv",
    "rtl/pixel_input.sv",
    "rtl/pixel_output.sv",
    "rtl/pns_segmenter.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_clear.sv",
    "rtl/reset_sync.sv",
    "rtl/row_transform.sv",
    "rtl/sram_line.sv",
    "rtl/variance_update.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "axil_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "tb/pns_segmenter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pns_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pns_segmenter.func.sdc"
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
