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
    "build/revision_b/rtl/sync_reset_sync.sv",
    "build/revision_b/rtl/sram_1p_64x64.sv",
    "build/revision_b/rtl/reset_ctrl.sv",
    "build/revision_b/rtl/axi_regs.sv",
    "build/revision_b/rtl/top_regs.sv",
    "build/revision_b/rtl/epoch_timebase.sv",
    "build/revision_b/rtl/deskew_ctrl.sv",
    "build/revision_b/rtl/word_release_ctrl.sv",
    "build/revision_b/rtl/aiding_table.sv",
    "build/revision_b/rtl/meas_collector.sv",
    "build/revision_b/rtl/column_stage.sv",
    "build/revision_b/rtl/trk_top.sv"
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
      "build/revision_b/tb/trk_tb_pkg.sv",
      "build/revision_b/tb/front_end_model.sv",
      "build/revision_b/tb/axi_master.sv",
      "build/revision_b/tb/axi_checker.sv",
      "build/revision_b/tb/aid_driver.sv",
      "build/revision_b/tb/record_checker.sv",
      "build/revision_b/tb/trk_top_tb.sv"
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
      "+test=axi,axi_reset,revision_b +seed=12,7,14",
      "+test=all_resets +ppm=-100 +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=tracking +seed=9",
      "+test=start +seed=10",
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
