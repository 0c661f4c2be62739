#!/bin/bash
# Idle against sustained standard-cell power of the workload on a layout
set -u
[ $# -eq 5 ] || { echo "usage: idle_power.sh NETLIST DEF SPEF CELL_MODELS FOLDER"; exit 1; }
netlist=$1
def=$2
spef=$3
cells=$4
folder=$5
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$folder/work
# The bench of the release whose netlist this is (a patched copy for a fix)
bench_dir=${POWER_BENCH:-$root/tb}
sram=$SRAM_DIR/verilog

fail() {
    echo "FAIL idle power: $*"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$def" ] || fail "no DEF $def"
[ -z "$spef" ] || [ -s "$spef" ] || fail "no SPEF $spef"
[ -s "$cells" ] || fail "no cell models $cells"
echo "idle power: $netlist with ${spef:-parasitics estimated from $def}"

# Gate-level bench
# The SRAMs take the testbench's fault shell around the kit's model, as in the
# sign-off, since the bench reads the shell's package. The bench's own signals are not traced, which also keeps Verilator clear of
# an internal error that tracing them raised.
rm -rf "$folder" && mkdir -p "$work"
verilator --cc --exe --build --timing --trace-saif --trace-underscore -j "${THREADS:-4}" \
    --top-module cheju_mc_tb -Mdir "$work/obj" -o Vpower \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL "$here/power_trace.vlt" \
    "$cells" "$here/clock_gate_cells.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$bench_dir/sram_fault_shell.sv" \
    "$netlist" "$bench_dir/cheju_mc_model.sv" "$bench_dir/cheju_mc_stimulus.sv" "$bench_dir/cheju_mc_tb.sv" \
    "$here/power_harness.cpp" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the bench does not build on the netlist"; }

# Windows
# The sustained window and an idle in mid-frame come from the workload. The
# idle that the block spends most time in, between frames with both fill
# sources offering the next frame's first beat, comes from test=idle.
design=$root/${POWER_DESIGN:-design.json}
period=$(python3 -c 'import json, sys; print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"))' "$design") \
    || fail "no clk_core period in $design"
echo "idle power: bench at clk_core $period ns ($design)"
bench="$work/obj/Vpower +period_ns=$period"
for test in workload idle; do
    (cd "$root" && $bench +test=$test) > "$work/$test.log" 2>&1
    grep '^FIGURE \(busy\|idle\|between_frames\)_' "$work/$test.log"
    grep -q '^BENCH PASS$' "$work/$test.log" || fail "test=$test does not pass on the netlist ($work/$test.log)"
done
figure() {
    sed -n "s/^FIGURE $2 \([0-9][0-9]*\)$/\1/p" "$work/$1.log"
}
busy_start=$(figure workload busy_start_ns)
busy_end=$(figure workload busy_end_ns)
mid_start=$(figure workload idle_start_ns)
mid_end=$(figure workload idle_end_ns)
between_start=$(figure idle between_frames_start_ns)
between_end=$(figure idle between_frames_end_ns)
for edge in "$busy_start" "$busy_end" "$mid_start" "$mid_end" "$between_start" "$between_end"; do
    [ -n "$edge" ] || fail "a run printed no window"
done

# A SAIF from time 0 to each window edge
pids=""
for run in "workload $busy_start" "workload $busy_end" "workload $mid_start" "workload $mid_end" \
           "idle $between_start" "idle $between_end"; do
    set -- $run
    (cd "$root" && $bench +test=$1 +saif="$work/$1_to_$2.saif" +saif_ns="$2") > "$work/$1_to_$2.log" 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid" || fail "a SAIF run ended badly ($work/*_to_*.log)"
done
window() {
    python3 "$here/saif_window.py" TOP/cheju_mc_tb/dut "$work/$1_to_$2.saif" "$work/$1_to_$3.saif" \
        "$work/$4.saif" || fail "no activity for the window $4"
}
window workload "$busy_start" "$busy_end" full_load
window workload "$mid_start" "$mid_end" mid_frame_idle
window idle "$between_start" "$between_end" idle

# Power of each window
# idle_power.rpt is the idle between frames.
pids=""
for window in full_load mid_frame_idle idle; do
    env POWER_DEF="$def" POWER_SPEF="$spef" POWER_SDC="$root/${POWER_SDC:-constraints/cheju_mc.sdc}" \
        POWER_SCOPE=TOP/cheju_mc_tb/dut POWER_SAIF="$work/$window.saif" POWER_WINDOW="$window" \
        POWER_REPORT="$folder/${window}_power.rpt" \
        openroad -no_init -no_splash -exit -threads 2 "$here/window_power.tcl" > "$work/$window.log" 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid" || fail "report_power failed ($work/full_load.log, $work/mid_frame_idle.log, $work/idle.log)"
done

python3 "$here/power_ratio.py" ${SIGNOFF_REPORT:+--signoff "$SIGNOFF_REPORT"} \
    "$folder/full_load_power.rpt" "$folder/idle_power.rpt" "$folder/mid_frame_idle_power.rpt"
