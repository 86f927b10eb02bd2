{
  "top": "fte_top",
  "files": [
    "rtl/fte_clock_gate.v",
    "rtl/fte_clock_mux.v",
    "rtl/fte_sync.v",
    "rtl/fte_reset_sync.v",
    "rtl/fte_reset_release.v",
    "rtl/fte_clock_ctrl.v",
    "rtl/fte_sram_512x32.v",
    "rtl/fte_sram_512x64.v",
    "rtl/fte_sram_256x64.v",
    "rtl/fte_bus_stage.v",
    "rtl/fte_loader.v",
    "rtl/fte_lk_lane.v",
    "rtl/fte_booth_mac.v",
    "rtl/fte_divide_step.v",
    "rtl/fte_lk_solve.v",
    "rtl/fte_lk.v",
    "rtl/fte_popcount.v",
    "rtl/fte_rescue.v",
    "rtl/fte_merge.v",
    "rtl/fte_out.v",
    "rtl/fte_bist.v",
    "rtl/fte_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "bus_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "bus_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "fte_tb",
    "files": ["tb/fte_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets", "+test=resets_min +verilator+rand+reset+2 +seed=3",
                 "+test=resets_sweep", "+test=config", "+test=bist", "+test=backpressure +seed=5",
                 "+test=malformed", "+test=edge", "+test=pyramid", "+test=bus +seed=7", "+test=shift"]
  },
  "spec": "doc/interface.rst",
  "model": "model/fte_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "track_cycles_at_4_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
