{
  "top": "pianette",
  "files": [
    "rtl/pianette_pkg.sv",
    "rtl/sram_256x64.sv", "rtl/sram_512x64.sv", "rtl/sram_512x16.sv", "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv", "rtl/clock_mux.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
    "rtl/pianette.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pianette_tb",
    "files": ["tb/pianette_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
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
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Fault-tolerant computers for process control (reference thesis)"]}
}
