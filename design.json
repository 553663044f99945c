{
  "top": "tisdale_trk",
  "files": [
    "rtl/trk_clock_gate.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_sram_256x64.sv",
    "rtl/trk_sample_in.sv",
    "rtl/trk_sample_ring.sv",
    "rtl/trk_state_port.sv",
    "rtl/trk_code_port.sv",
    "rtl/trk_meas_out.sv",
    "rtl/trk_ring_node.sv",
    "rtl/trk_cfg_cdc.sv",
    "rtl/trk_regs.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_combiner_multiply.sv",
    "rtl/trk_combiner.sv",
    "rtl/tisdale_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tisdale_trk_tb",
    "files": [
      "tb/tisdale_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=e1_four",
      "+test=lane_load",
      "+test=retune",
      "+test=stream_gap",
      "+test=code_stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ready_random",
      "+test=e1_offset",
      "+test=e1_strong"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tisdale_trk/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_capacity_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}