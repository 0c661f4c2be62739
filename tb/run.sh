#!/bin/sh
# Build the testbench with Verilator and run every bench run
# BENCH_BUILD, BENCH_RTL and BENCH_RUNS replace the build folder, the RTL folder and the run list
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
rtl=${BENCH_RTL:-$root/rtl}
runs=${BENCH_RUNS:-$root/tb/runs.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

verilator --binary --timing -j 3 --top-module cheju_mc_tb -Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $root/tb/sram_fault_shell.sv \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$rtl"/*.sv \
  $root/tb/cheju_mc_model.sv $root/tb/cheju_mc_stimulus.sv $root/tb/cheju_mc_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

period=$(python3 -c 'import json, sys; print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"))' "$root/design.json")

status=0
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj/Vcheju_mc_tb" $run +period_ns=$period) > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$result" "$(echo "$end - $start" | bc)" \
    "$(grep -m1 'BENCH FAIL\|%Error' "$log" || true)"
done < "$runs"
exit $status
