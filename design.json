{
  "top": "pianette",
  "files": [
    "rtl/pianette_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/centroid_multiplier.sv",
    "rtl/centroid_reciprocal.sv",
    "rtl/accum.sv",
    "rtl/frame_control.sv",
    "rtl/grid_binning.sv",
    "rtl/ingest.sv",
    "rtl/label_queue.sv",
    "rtl/label_resolve.sv",
    "rtl/label_union.sv",
    "rtl/label.sv",
    "rtl/compare_pair.sv",
    "rtl/compare_slot.sv",
    "rtl/grid_bank.sv",
    "rtl/neighbor.sv",
    "rtl/output_stream.sv",
    "rtl/reg_cdc.sv",
    "rtl/regs.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/tracker_assign.sv",
    "rtl/tracker_divider.sv",
    "rtl/tracker_multiplier.sv",
    "rtl/tracker_filter.sv",
    "rtl/gating_lane.sv",
    "rtl/tracker_gate.sv",
    "rtl/tracker.sv",
    "rtl/pianette.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "pianette_tb",
    "files": [
      "tb/pianette_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=grid",
      "+test=ecc",
      "+test=parity",
      "+test=review",
      "+test=random +seed=5",
      "+test=registers +seed=2",
      "+test=reset_clk +seed=4",
      "+test=reset_reg +seed=6",
      "+test=reset_both +seed=8",
      "+test=reset_reg +seed=12 +clk_ns=8.333"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pianette.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fault-tolerant computers for process control (reference thesis)"
    ]
  }
}