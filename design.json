{
  "top": "trk_top",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/lane_position.sv",
    "rtl/lane_capture.sv",
    "rtl/sample_buffer.sv",
    "rtl/corr_nco.sv",
    "rtl/code_gen.sv",
    "rtl/corr_sample_feed.sv",
    "rtl/corr_accum.sv",
    "rtl/chan_state.sv",
    "rtl/correlator.sv",
    "rtl/loop_multiplier.sv",
    "rtl/loop_divider.sv",
    "rtl/loop_record.sv",
    "rtl/smoother.sv",
    "rtl/loop_update.sv",
    "rtl/part_regs.sv",
    "rtl/trk_part.sv",
    "rtl/sync_reset_sync.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/axi_regs.sv",
    "rtl/top_regs.sv",
    "rtl/epoch_timebase.sv",
    "rtl/deskew_ctrl.sv",
    "rtl/word_release_ctrl.sv",
    "rtl/aiding_table.sv",
    "rtl/meas_collector.sv",
    "rtl/column_stage.sv",
    "rtl/trk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "axi_clk",
      "period_ns": 17.006,
      "target_ns": 17.006
    },
    {
      "port": "lane_clk0",
      "period_ns": 24.435,
      "target_ns": 24.435
    },
    {
      "port": "lane_clk1",
      "period_ns": 24.435,
      "target_ns": 24.435
    },
    {
      "port": "lane_clk2",
      "period_ns": 24.435,
      "target_ns": 24.435
    },
    {
      "port": "lane_clk3",
      "period_ns": 24.435,
      "target_ns": 24.435
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_top_tb",
    "files": [
      "tb/trk_tb_pkg.sv",
      "tb/front_end_model.sv",
      "tb/axi_master.sv",
      "tb/axi_checker.sv",
      "tb/aid_driver.sv",
      "tb/record_checker.sv",
      "tb/trk_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deskew +ppm=0 +seed=2",
      "+test=deskew +ppm=100 +seed=3",
      "+test=deskew_return +ppm=-100 +seed=4",
      "+test=lane_reset +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi,axi_reset,revision_b,axi_reset_outputs +seed=12,7,14,17",
      "+test=all_resets +ppm=-100 +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=tracking +seed=9",
      "+test=start,start_fields,two_dumps +seed=10,15,16",
      "+test=backpressure +seed=11",
      "+test=history +case=history,history_mid +seed=13"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "trk_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/trk_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
