{
  "top": "halftone_engine",
  "files": [
    "rtl/reset_sync.v",
    "rtl/hop_register.v",
    "rtl/pixel_fifo.v",
    "rtl/mask_buffer.v",
    "rtl/bias_unit.v",
    "rtl/error_quantizer.v",
    "rtl/coverage_tracker.v",
    "rtl/code_grouper.v",
    "rtl/halftone_lane.v",
    "rtl/stream_unpacker.v",
    "rtl/plane_packer.v",
    "rtl/mask_reader.v",
    "rtl/coverage_port.v",
    "rtl/register_file.v",
    "rtl/halftone_engine.v",
    "rtl/ihp/sram_512x64.v",
    "rtl/ihp/sram_256x64.v",
    "rtl/ihp/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_axi",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halftone_tb",
    "files": [
      "tb/halftone_model.sv",
      "tb/halftone_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passes +seed=1",
      "+test=random +seed=2 +reseed=11",
      "+test=enables +seed=3",
      "+test=backtoback +seed=4",
      "+test=starve +seed=5",
      "+test=mask +seed=6",
      "+test=registers +seed=7",
      "+test=widths +seed=8",
      "+test=resets +seed=9",
      "+test=reset_phase +seed=10",
      "+test=latency +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/halftone_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_rate_mpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
