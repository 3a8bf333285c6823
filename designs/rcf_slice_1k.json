{
  "top": "rcf_slice",
  "files": [
    "build/src_1k/rtl/rcf_pkg.sv",
    "build/src_1k/rtl/rcf_slice_pkg.sv",
    "build/src_1k/rtl/rcf_sync.sv",
    "build/src_1k/rtl/rcf_reset_sync.sv",
    "build/src_1k/rtl/rcf_clock_gate.sv",
    "build/src_1k/rtl/rcf_clock_mux.sv",
    "build/src_1k/rtl/rcf_sram_2p_1024x32.sv",
    "build/src_1k/rtl/rcf_elastic_buffer.sv",
    "build/src_1k/rtl/rcf_compare.sv",
    "build/src_1k/rtl/rcf_chain_map.sv",
    "build/src_1k/rtl/rcf_bitmap.sv",
    "build/src_1k/rtl/rcf_fail_counters.sv",
    "build/src_1k/rtl/rcf_slice_regs.sv",
    "build/src_1k/rtl/rcf_slice.sv"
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
      "build/src_1k/rtl/rcf_expect_in.sv",
      "build/src_1k/rtl/rcf_expect_split.sv",
      "build/src_1k/rtl/rcf_config_decoder.sv",
      "build/src_1k/rtl/rcf_pattern_tracker.sv",
      "build/src_1k/rtl/rcf_passfail_out.sv",
      "build/src_1k/rtl/rcf_record_arbiter.sv",
      "build/src_1k/rtl/rcf_fail_log.sv",
      "build/src_1k/rtl/rcf_host_link.sv",
      "build/src_1k/rtl/rcf_register_bridge.sv",
      "build/src_1k/rtl/rcf_top_regs.sv",
      "build/src_1k/rtl/beckum_rcf.sv",
      "build/src_1k/tb/rcf_model_pkg.sv",
      "build/src_1k/tb/beckum_rcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=align +then=fill_phase",
      "+test=underrun +then=host_reset",
      "+test=mask",
      "+test=bitmap",
      "+test=core_reset",
      "+test=resets",
      "+test=log",
      "+test=bus",
      "+test=pf_enable +then=pin_fail",
      "+test=deep_memories"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src_1k/tb/rcf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rcf_slice_1k_func.sdc"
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
