# Cheju-MC sign-off settings that every part and clock shares

# The clocks, resets and test controls keep the drivers of every other port.
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_2"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_shell.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and are stitched after the first global placement; the RTL ties scan_out low"

# The spare cells (spare_*) need no [[allow]]: their outputs carry no net and
# their inputs sit on driven tie nets, so structure finds nothing in them, and
# an entry that matches no finding fails the check.

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from the pins, past their synchronizers"

# Settings hand-over
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_ring.transfer_request", "u_settings_core.transfer_acknowledge"]
reason = "request and acknowledge toggles of the settings hand-over, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_ring.transfer_data"]
reason = "the transfer register holds still from its request toggle until the acknowledge returns, and the core loads it one cycle after the synchronized request, from the request's third stage"

# Memory self-test
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ring.request", "u_mbist_sequencer.done_pass", "u_mbist_sequencer.done_fail"]
reason = "the self-test's request into the core and its pass and fail levels into the ring, at most one of them high, each through a two-stage synchronizer"

# The kit's extra rules run on one core for over an hour at this size, and a
# release of over 10,000 cells leaves them out too. make extra-drc runs them
# once on the release layout.
[decks]
extra_rules = false

# Design-review hazards put back into the RTL, each caught by the testbench
# R1: settings taken at the first gap in mid-frame
[[fault]]
patch = "tests/faults/r1_settings_at_gap.patch"
fails = "bench"

# R2: one settings bank for both frames in the pipeline
[[fault]]
patch = "tests/faults/r2_one_settings_bank.patch"
fails = "bench"

# R3: any fill valid wakes the block
[[fault]]
patch = "tests/faults/r3_fill_valid_wakes.patch"
fails = "bench"

# R4: the gate closes with a pair waiting on the pixel link
[[fault]]
patch = "tests/faults/r4_gate_closes_pair_waiting.patch"
fails = "bench"

# R5: a core reset that keeps the quad count
[[fault]]
patch = "tests/faults/r5_quad_count_kept.patch"
fails = "bench"

# R6: a ring reset that toggles the hand-over request
[[fault]]
patch = "tests/faults/r6_ring_reset_handover.patch"
fails = "bench"

# R11: a fill valid wakes a fill unit that waits for its frame's settings
[[fault]]
patch = "tests/faults/r11_wake_before_settings.patch"
fails = "bench"

# R12: a ring reset during a hand-over clears the transfer register
[[fault]]
patch = "tests/faults/r12_ring_reset_clears_transfer.patch"
fails = "bench"

# R13: a read of the slot being filled, clamp bound one word too far
[[fault]]
patch = "tests/faults/r13_clamp_word_too_far.patch"
fails = "bench"

# R14: chroma rounded up instead of floored
[[fault]]
patch = "tests/faults/r14_chroma_rounded_up.patch"
fails = "bench"

# H6: settings with a zero width or height start a frame
[[fault]]
patch = "tests/faults/h6_zero_size_starts_frame.patch"
fails = "bench"

# T5: a frame starts on one copy of the settings and latches the next
[[fault]]
patch = "tests/faults/t5_frame_start_race.patch"
fails = "bench"

# E1: the copy delayed alone, so the acknowledge ends the hand-over and the update is lost
[[fault]]
patch = "tests/faults/e1_copy_held_alone.patch"
fails = "bench"

# E3: the landing delayed only on the registered frame start, which misses back-to-back frames
[[fault]]
patch = "tests/faults/e3_hold_on_frame_at_start.patch"
fails = "bench"
