{
  "top": "trk_part",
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
    "rtl/trk_part.sv"
  ],
  "inc": [],
  "defines": [
    "GRADE_133"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk",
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_part_tb",
    "files": [
      "tb/trk_tb_pkg.sv",
      "tb/front_end_model.sv",
      "tb/record_checker.sv",
      "tb/part_aid_server.sv",
      "tb/trk_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +part=0 +seed=1",
      "+test=tracking +part=1 +seed=2",
      "+test=tracking +part=2 +seed=3",
      "+test=tracking +part=3 +seed=4",
      "+test=start +part=0 +seed=5",
      "+test=start_fields +part=0 +seed=12",
      "+test=backpressure +part=1 +seed=6",
      "+test=deskew +part=0 +ppm=-100 +seed=7",
      "+test=lane_reset +part=1 +seed=8",
      "+test=core_reset +part=2 +seed=9",
      "+test=registers +part=3 +seed=10",
      "+test=history +part=0 +seed=11"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/trk_part.func.sdc"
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
