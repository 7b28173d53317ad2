{
  "top": "lyddite_enc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_line.sv",
    "rtl/sram_rate.sv",
    "rtl/video_input.sv",
    "rtl/config_parser.sv",
    "rtl/color_transform.sv",
    "rtl/line_buffer.sv",
    "rtl/vertical_haar.sv",
    "rtl/video_front.sv",
    "rtl/lifting_step.sv",
    "rtl/horizontal_53.sv",
    "rtl/step_former.sv",
    "rtl/wavelet_steps.sv",
    "rtl/cost_evaluator.sv",
    "rtl/rate_loop.sv",
    "rtl/rate_control.sv",
    "rtl/packer.sv",
    "rtl/link_reader.sv",
    "rtl/rate_buffer.sv",
    "rtl/lyddite_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "link_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lyddite_enc_tb",
    "files": [
      "tb/lyddite_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contract",
      "+test=overflow",
      "+test=levels",
      "+test=narrow",
      "+test=config",
      "+test=core_reset",
      "+test=link_reset",
      "+test=reset_sweep",
      "+test=gaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lyddite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lyddite_enc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
