{
  "top": "cheju_mc",
  "files": [
    "rtl/bank_wrapper.sv",
    "rtl/blend.sv",
    "rtl/cheju_mc.sv",
    "rtl/clock_gate.sv",
    "rtl/frame_control.sv",
    "rtl/idle_control.sv",
    "rtl/interpolator.sv",
    "rtl/lane_stepper.sv",
    "rtl/leaf_setup.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ring.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/node_fifo.sv",
    "rtl/pair_address.sv",
    "rtl/pair_credits.sv",
    "rtl/pixel_output.sv",
    "rtl/reference_window.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sample_filter.sv",
    "rtl/settings_core.sv",
    "rtl/settings_ring.sv",
    "rtl/strip_slots.sv",
    "rtl/subdivider.sv",
    "rtl/synchronizer.sv",
    "rtl/window_fill.sv"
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
    "files": ["tb/cheju_mc_model.sv", "tb/cheju_mc_stimulus.sv", "tb/cheju_mc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=gaps +seed=1 +count=3", "+test=core_reset", "+test=ring_reset", "+test=settings", "+test=extremes", "+test=idle", "+test=large", "+test=handover", "+test=wake", "+test=mbist", "+test=mbist_faults"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cheju_mc_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cheju_mc.sdc"]},
  "goal": {"figure": "bench_pixels_per_kilocycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
