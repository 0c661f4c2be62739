#!/bin/sh
# Build the testbench with Verilator and run every bench run
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

verilator --binary --timing -j 3 --top-module cheju_mc_tb -Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $root/rtl/*.sv \
  $root/tb/cheju_mc_model.sv $root/tb/cheju_mc_stimulus.sv $root/tb/cheju_mc_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj/Vcheju_mc_tb" $run +period_ns=7.142) > "$log" 2>&1 || true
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
done < "$root/tb/runs.txt"
exit $status
