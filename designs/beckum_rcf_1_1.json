{
  "top": "beckum_rcf",
  "files": [
    "rtl/rcf_pkg.sv",
    "rtl/rcf_slice_pkg.sv",
    "rtl/rcf_sync.sv",
    "rtl/rcf_reset_sync.sv",
    "rtl/rcf_clock_gate.sv",
    "rtl/rcf_clock_mux.sv",
    "rtl/rcf_sram_2p_512x32.sv",
    "rtl/rcf_elastic_buffer.sv",
    "rtl/rcf_compare.sv",
    "rtl/rcf_chain_map.sv",
    "rtl/rcf_bitmap.sv",
    "rtl/rcf_fail_counters.sv",
    "rtl/rcf_slice_regs.sv",
    "rtl/rcf_slice.sv",
    "rtl/rcf_expect_in.sv",
    "rtl/rcf_expect_split.sv",
    "rtl/rcf_config_decoder.sv",
    "rtl/rcf_pattern_tracker.sv",
    "build/beckum_rcf_1_1/src/rtl/rcf_passfail_out.sv",
    "rtl/rcf_record_arbiter.sv",
    "rtl/rcf_fail_log.sv",
    "rtl/rcf_host_link.sv",
    "rtl/rcf_register_bridge.sv",
    "build/beckum_rcf_1_1/src/rtl/rcf_top_regs.sv",
    "build/beckum_rcf_1_1/src/rtl/beckum_rcf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "c2clk",
      "period_ns": 16.948,
      "target_ns": 16.948
    },
    {
      "port": "rclk0",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "rclk1",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beckum_rcf_tb",
    "files": [
      "build/beckum_rcf_1_1/src/tb/rcf_model_pkg.sv",
      "build/beckum_rcf_1_1/src/tb/beckum_rcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=align",
      "+test=underrun",
      "+test=mask",
      "+test=bitmap",
      "+test=core_reset",
      "+test=host_reset",
      "+test=resets",
      "+test=log",
      "+test=bus",
      "+test=pf_enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/beckum_rcf_1_1/src/tb/rcf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rcf_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/beckum_rcf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pin_compares_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
