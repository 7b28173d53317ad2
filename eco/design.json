{
  "top": "lyddite_enc",
  "files": [
    "build/lyddite_enc_eco/src/rtl/clock_gate.sv",
    "build/lyddite_enc_eco/src/rtl/sync_2ff.sv",
    "build/lyddite_enc_eco/src/rtl/reset_sync.sv",
    "build/lyddite_enc_eco/src/rtl/sram_line.sv",
    "build/lyddite_enc_eco/src/rtl/sram_rate.sv",
    "build/lyddite_enc_eco/src/rtl/video_input.sv",
    "build/lyddite_enc_eco/src/rtl/config_parser.sv",
    "build/lyddite_enc_eco/src/rtl/color_transform.sv",
    "build/lyddite_enc_eco/src/rtl/line_buffer.sv",
    "build/lyddite_enc_eco/src/rtl/vertical_haar.sv",
    "build/lyddite_enc_eco/src/rtl/video_front.sv",
    "build/lyddite_enc_eco/src/rtl/lifting_step.sv",
    "build/lyddite_enc_eco/src/rtl/horizontal_53.sv",
    "build/lyddite_enc_eco/src/rtl/step_former.sv",
    "build/lyddite_enc_eco/src/rtl/wavelet_steps.sv",
    "build/lyddite_enc_eco/src/rtl/cost_evaluator.sv",
    "build/lyddite_enc_eco/src/rtl/rate_loop.sv",
    "build/lyddite_enc_eco/src/rtl/rate_control.sv",
    "build/lyddite_enc_eco/src/rtl/packer.sv",
    "build/lyddite_enc_eco/src/rtl/link_reader.sv",
    "build/lyddite_enc_eco/src/rtl/rate_buffer.sv",
    "build/lyddite_enc_eco/src/rtl/lyddite_enc.sv"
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
      "build/lyddite_enc_eco/src/tb/lyddite_enc_tb.sv"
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
      "+test=gaps",
      "+test=idle",
      "+test=idle_reset"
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
