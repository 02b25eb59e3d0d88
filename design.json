{
  "top": "plcrx_lane",
  "files": [
    "rtl/plcrx_pkg.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_tie.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/input_stage.sv",
    "rtl/fft_engine.sv",
    "rtl/channel_estimator.sv",
    "rtl/demapper.sv",
    "rtl/deinterleaver.sv",
    "rtl/robo_combiner.sv",
    "rtl/viterbi_decoder.sv",
    "rtl/header_parser.sv",
    "rtl/rs_decoder.sv",
    "rtl/byte_output.sv",
    "rtl/plcrx_lane.sv"
  ],
  "inc": [],
  "defines": {
    "PLCRX_REVISION": "8'h14"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plcrx_lane_tb",
    "files": [
      "tb/plcrx_lane_tb.sv"
    ],
    "inc": [],
    "defines": {
      "PLCRX_EXPECTED_REVISION": "8'h14"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=g3_modes +seed=2",
      "+test=prime_mixed +seed=3",
      "+test=malformed +seed=4",
      "+test=oversize +seed=5 +then=margins",
      "+test=diff_switch +seed=6",
      "+test=bad_header +seed=7 +then=queue_order",
      "+test=backpressure +case=g3_modes +seed=15 +full_stalls",
      "+test=reset_sweep +seed=9",
      "+test=reset_clk +case=bad_header +seed=10",
      "+test=reset_ahb +case=diff_switch +seed=11",
      "+test=backpressure +case=low_margin +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/plcrx",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
