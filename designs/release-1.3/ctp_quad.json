{
  "top": "ctp_quad",
  "files": [
    "build/release-1.3/src/rtl/common/ctp_pkg.sv",
    "build/release-1.3/src/rtl/common/ctp_clock_gate.sv",
    "build/release-1.3/src/rtl/common/ctp_reset_sync.sv",
    "build/release-1.3/src/rtl/common/ctp_sram_256x64.sv",
    "build/release-1.3/src/rtl/quad/ctp_block_popcount.sv",
    "build/release-1.3/src/rtl/quad/ctp_classify.sv",
    "build/release-1.3/src/rtl/quad/ctp_column_stretch.sv",
    "build/release-1.3/src/rtl/quad/ctp_hit_store.sv",
    "build/release-1.3/src/rtl/quad/ctp_link_input.sv",
    "build/release-1.3/src/rtl/quad/ctp_link_merge.sv",
    "build/release-1.3/src/rtl/quad/ctp_link_status.sv",
    "build/release-1.3/src/rtl/quad/ctp_quad.sv",
    "build/release-1.3/src/rtl/quad/ctp_readout_scan.sv",
    "build/release-1.3/src/rtl/quad/ctp_tank_ring.sv",
    "build/release-1.3/src/rtl/quad/ctp_window_sums.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ctp_top_tb",
    "files": [
      "build/release-1.3/src/rtl/top/ctp_counters.sv",
      "build/release-1.3/src/rtl/top/ctp_event_buffer.sv",
      "build/release-1.3/src/rtl/top/ctp_event_builder.sv",
      "build/release-1.3/src/rtl/top/ctp_fragment_fifo.sv",
      "build/release-1.3/src/rtl/top/ctp_gated_register.sv",
      "build/release-1.3/src/rtl/top/ctp_register_clock.sv",
      "build/release-1.3/src/rtl/top/ctp_register_file.sv",
      "build/release-1.3/src/rtl/top/ctp_reset_edge.sv",
      "build/release-1.3/src/rtl/top/ctp_setting_register.sv",
      "build/release-1.3/src/rtl/top/ctp_slice.sv",
      "build/release-1.3/src/rtl/top/ctp_timebase.sv",
      "build/release-1.3/src/rtl/top/ctp_top.sv",
      "build/release-1.3/src/rtl/top/ctp_trigger.sv",
      "build/release-1.3/src/rtl/top/ctp_trigger_queue.sv",
      "build/release-1.3/src/model/ctp_model.sv",
      "build/release-1.3/src/tb/ctp_tb_pkg.sv",
      "build/release-1.3/src/tb/ctp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=wrap",
      "+test=readout",
      "+test=backpressure",
      "+test=regreset",
      "+test=align",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_quad0"
  },
  "spec": "doc/plan.rst",
  "model": "build/release-1.3/src/model/ctp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctp_quad/config.mk",
    "sdc": [
      "constraints/ctp_quad.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
