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
# The bench's own signals are not traced, which also keeps Verilator clear of
# an internal error that tracing them raised.
rm -rf "$folder" && mkdir -p "$work"
verilator --cc --exe --build --timing --trace-saif --trace-underscore -j "${THREADS:-4}" \
    --top-module cheju_mc_tb -Mdir "$work/obj" -o Vpower \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL "$here/power_trace.vlt" \
    "$cells" "$here/clock_gate_cells.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$netlist" "$root/tb/cheju_mc_model.sv" "$root/tb/cheju_mc_stimulus.sv" "$root/tb/cheju_mc_tb.sv" \
    "$here/power_harness.cpp" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the bench does not build on the netlist"; }

# Windows
bench="$work/obj/Vpower +test=workload +period_ns=7.142"
(cd "$root" && $bench) > "$work/workload.log" 2>&1
grep '^FIGURE \(busy\|idle\)_' "$work/workload.log"
grep -q '^BENCH PASS$' "$work/workload.log" || fail "the workload does not pass on the netlist ($work/workload.log)"
figure() {
    sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$work/workload.log"
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$busy_start" ] && [ -n "$busy_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
    || fail "the workload printed no window"

# A SAIF from time 0 to each window edge
pids=""
for edge in "$busy_start" "$busy_end" "$idle_start" "$idle_end"; do
    (cd "$root" && $bench +saif="$work/to_$edge.saif" +saif_ns="$edge") > "$work/to_$edge.log" 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid" || fail "a SAIF run ended badly ($work/to_*.log)"
done
python3 "$here/saif_window.py" TOP/cheju_mc_tb/dut "$work/to_$busy_start.saif" "$work/to_$busy_end.saif" \
    "$work/full_load.saif" || fail "no activity for the sustained window"
python3 "$here/saif_window.py" TOP/cheju_mc_tb/dut "$work/to_$idle_start.saif" "$work/to_$idle_end.saif" \
    "$work/idle.saif" || fail "no activity for the idle window"

# Power of each window
pids=""
for window in full_load idle; do
    env POWER_DEF="$def" POWER_SPEF="$spef" POWER_SDC="$root/constraints/cheju_mc.sdc" \
        POWER_SCOPE=TOP/cheju_mc_tb/dut POWER_SAIF="$work/$window.saif" POWER_WINDOW="$window" \
        POWER_REPORT="$folder/${window}_power.rpt" \
        openroad -no_init -no_splash -exit -threads 2 "$here/window_power.tcl" > "$work/$window.log" 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid" || fail "report_power failed ($work/full_load.log, $work/idle.log)"
done

python3 "$here/power_ratio.py" "$folder/full_load_power.rpt" "$folder/idle_power.rpt"
