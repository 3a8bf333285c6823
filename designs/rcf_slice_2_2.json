{
  "top": "rcf_slice",
  "files": [
    "build/src_2_2/rtl/rcf_pkg.sv",
    "build/src_2_2/rtl/rcf_slice_pkg.sv",
    "build/src_2_2/rtl/rcf_sync.sv",
    "build/src_2_2/rtl/rcf_reset_sync.sv",
    "build/src_2_2/rtl/rcf_clock_gate.sv",
    "build/src_2_2/rtl/rcf_clock_mux.sv",
    "build/src_2_2/rtl/rcf_sram_2p_512x32.sv",
    "build/src_2_2/rtl/rcf_elastic_buffer.sv",
    "build/src_2_2/rtl/rcf_compare.sv",
    "build/src_2_2/rtl/rcf_chain_map.sv",
    "build/src_2_2/rtl/rcf_bitmap.sv",
    "build/src_2_2/rtl/rcf_fail_counters.sv",
    "build/src_2_2/rtl/rcf_slice_regs.sv",
    "build/src_2_2/rtl/rcf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "rclk",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "build/src_2_2/rtl/rcf_expect_in.sv",
      "build/src_2_2/rtl/rcf_expect_split.sv",
      "build/src_2_2/rtl/rcf_config_decoder.sv",
      "build/src_2_2/rtl/rcf_pattern_tracker.sv",
      "build/src_2_2/rtl/rcf_passfail_out.sv",
      "build/src_2_2/rtl/rcf_record_arbiter.sv",
      "build/src_2_2/rtl/rcf_fail_log.sv",
      "build/src_2_2/rtl/rcf_host_link.sv",
      "build/src_2_2/rtl/rcf_register_bridge.sv",
      "build/src_2_2/rtl/rcf_top_regs.sv",
      "build/src_2_2/rtl/beckum_rcf.sv",
      "build/src_2_2/tb/rcf_model_pkg.sv",
      "build/src_2_2/tb/beckum_rcf_tb.sv"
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
      "+test=underrun",
      "+test=mask",
      "+test=bitmap",
      "+test=core_reset",
      "+test=host_reset",
      "+test=resets",
      "+test=log",
      "+test=bus",
      "+test=pf_enable +then=pin_fail"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src_2_2/tb/rcf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rcf_slice_2_2_func.sdc"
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
