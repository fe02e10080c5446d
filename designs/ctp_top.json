{
  "top": "ctp_top",
  "files": [
    "rtl/common/ctp_pkg.sv",
    "rtl/common/ctp_clock_gate.sv",
    "rtl/common/ctp_reset_sync.sv",
    "rtl/common/ctp_sram_256x64.sv",
    "rtl/quad/ctp_block_popcount.sv",
    "rtl/quad/ctp_classify.sv",
    "rtl/quad/ctp_column_stretch.sv",
    "rtl/quad/ctp_hit_store.sv",
    "rtl/quad/ctp_link_input.sv",
    "rtl/quad/ctp_link_merge.sv",
    "rtl/quad/ctp_link_status.sv",
    "rtl/quad/ctp_quad.sv",
    "rtl/quad/ctp_readout_scan.sv",
    "rtl/quad/ctp_tank_ring.sv",
    "rtl/quad/ctp_window_sums.sv",
    "rtl/top/ctp_counters.sv",
    "rtl/top/ctp_event_buffer.sv",
    "rtl/top/ctp_event_builder.sv",
    "rtl/top/ctp_fragment_fifo.sv",
    "rtl/top/ctp_gated_register.sv",
    "rtl/top/ctp_register_clock.sv",
    "rtl/top/ctp_register_file.sv",
    "rtl/top/ctp_reset_edge.sv",
    "rtl/top/ctp_setting_register.sv",
    "rtl/top/ctp_slice.sv",
    "rtl/top/ctp_timebase.sv",
    "rtl/top/ctp_top.sv",
    "rtl/top/ctp_trigger.sv",
    "rtl/top/ctp_trigger_queue.sv"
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctp_top_tb",
    "files": [
      "model/ctp_model.sv",
      "tb/ctp_tb_pkg.sv",
      "tb/ctp_top_tb.sv"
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ctp_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctp_top/config.mk",
    "sdc": [
      "constraints/ctp_top.sdc"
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
