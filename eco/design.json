{
  "top": "cheju_mc",
  "files": [
    "build/eco/copy/rtl/bank_wrapper.sv",
    "build/eco/copy/rtl/blend.sv",
    "build/eco/copy/rtl/cheju_mc.sv",
    "build/eco/copy/rtl/clock_gate.sv",
    "build/eco/copy/rtl/frame_control.sv",
    "build/eco/copy/rtl/idle_control.sv",
    "build/eco/copy/rtl/interpolator.sv",
    "build/eco/copy/rtl/lane_stepper.sv",
    "build/eco/copy/rtl/leaf_setup.sv",
    "build/eco/copy/rtl/node_fifo.sv",
    "build/eco/copy/rtl/pair_address.sv",
    "build/eco/copy/rtl/pair_credits.sv",
    "build/eco/copy/rtl/pixel_output.sv",
    "build/eco/copy/rtl/reference_window.sv",
    "build/eco/copy/rtl/reset_synchronizer.sv",
    "build/eco/copy/rtl/sample_filter.sv",
    "build/eco/copy/rtl/settings_core.sv",
    "build/eco/copy/rtl/settings_ring.sv",
    "build/eco/copy/rtl/strip_slots.sv",
    "build/eco/copy/rtl/subdivider.sv",
    "build/eco/copy/rtl/synchronizer.sv",
    "build/eco/copy/rtl/window_fill.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.0, "target_ns": 6.0},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cheju_mc_tb",
    "files": ["build/eco/copy/tb/cheju_mc_model.sv", "build/eco/copy/tb/cheju_mc_stimulus.sv", "build/eco/copy/tb/cheju_mc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=gaps +seed=1", "+test=gaps +seed=2", "+test=core_reset", "+test=ring_reset", "+test=settings", "+test=extremes", "+test=idle", "+test=gaps +seed=3", "+test=large", "+test=handover", "+test=wake"]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/copy/tb/cheju_mc_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cheju_mc.sdc"]},
  "goal": {"figure": "bench_pixels_per_kilocycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
