#!/bin/sh
# Scan shift simulation of a netlist through every stitched chain
set -u
[ $# -eq 4 ] || { echo "usage: scan_shift.sh NETLIST CHAIN_REPORT CELL_MODELS FOLDER"; exit 1; }
netlist=$1
report=$2
cells=$3
folder=$4
here=$(cd "$(dirname "$0")" && pwd)
sram=$SRAM_DIR/verilog

fail() {
    echo "FAIL scan: $*"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$report" ] || fail "no chain report $report"
[ -s "$cells" ] || fail "no cell models $cells"
echo "scan: $netlist, chains of $report"

# Chain lengths in chain order
lengths=$(awk '$1 == "chain" { flops[$2] = $4; count++ }
               END { for (n = 0; n < count; n++) printf "%s%s", (n ? "," : ""), flops[n] }' "$report")

rm -rf "$folder" && mkdir -p "$folder"
verilator --binary --timing -j "${THREADS:-4}" --top-module scan_shift_tb -Mdir "$folder/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    "$cells" "$here/clock_gate_cells.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$netlist" "$here/scan_shift_tb.sv" > "$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; fail "the netlist does not build"; }

"$folder/obj/Vscan_shift_tb" +lengths="$lengths" > "$folder/scan.log" 2>&1
grep -v '^- ' "$folder/scan.log"
grep -qx 'scan: 9 passed, 0 failed' "$folder/scan.log"
