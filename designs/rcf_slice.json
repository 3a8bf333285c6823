{
  "top": "rcf_slice",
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
    "rtl/rcf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "rclk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beckum_rcf_tb",
    "files": [
      "rtl/rcf_expect_in.sv",
      "rtl/rcf_expect_split.sv",
      "rtl/rcf_config_decoder.sv",
      "rtl/rcf_pattern_tracker.sv",
      "rtl/rcf_passfail_out.sv",
      "rtl/rcf_record_arbiter.sv",
      "rtl/rcf_fail_log.sv",
      "rtl/rcf_host_link.sv",
      "rtl/rcf_register_bridge.sv",
      "rtl/rcf_top_regs.sv",
      "rtl/beckum_rcf.sv",
      "tb/rcf_model_pkg.sv",
      "tb/beckum_rcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
      "+test=bus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rcf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rcf_slice_func.sdc"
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
