#!/bin/sh
# Self-test flags and first-mismatch record of a netlist, read out through the scan chains
set -u
[ $# -eq 4 ] || { echo "usage: scan_flags.sh NETLIST SCAN_LIST CELL_MODELS FOLDER"; exit 1; }
netlist=$1
list=$2
cells=$3
folder=$4
here=$(cd "$(dirname "$0")" && pwd)
sram=$SRAM_DIR/verilog
fault_model=${FAULT_MODEL:-$here/../../tb/sram_fault_shell.sv}
srams=${SCAN_FLAG_SRAMS:-0 1 2 3 4 5 6 7}
period=${CORE_PERIOD_NS:-7.142}
limit=${SCAN_FLAG_TIMEOUT:-900}

fail() {
    echo "FAIL scan flags: $*"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$list" ] || fail "no chain list $list"
[ -s "$cells" ] || fail "no cell models $cells"
[ -s "$fault_model" ] || fail "no SRAM fault model $fault_model"
echo "scan flags: $netlist, places from $list"

rm -rf "$folder" && mkdir -p "$folder"

# Places of the sequencer's results
# Each line of places.txt gives register, bit, chain, flop from scan_in (1 is the
# flop at scan_in), chain length and whether the bit reaches scan_out inverted.
awk -v places="$folder/places.txt" '
    BEGIN {
        width["flag"] = 8
        width["record_element"] = 3
        width["record_background"] = 3
        width["record_address"] = 8
        split("flag record_element record_background record_address", order, " ")
        status = 0
    }
    $1 == "chain" {
        chain = $2
        declared[chain] = $4
        count[chain] = 0
        chains++
        next
    }
    /^    / && chain != "" {
        if ($1 ~ /^scan_out\[/) {
            port_inverted[chain] = ($2 == "inverted")
            next
        }
        count[chain]++
        inverted[chain, count[chain]] = ($2 == "inverted")
        name = $1
        sub(/\$.*/, "", name)
        if (name !~ /^u_mbist_sequencer\./)
            next
        sub(/^u_mbist_sequencer\./, "", name)
        register = name
        sub(/\[.*/, "", register)
        if (!(register in width) || name !~ /\[[0-9]+\]$/)
            next
        bit = name
        gsub(/.*\[|\]/, "", bit)
        if ((register, bit) in found) {
            printf "FAIL chain list: u_mbist_sequencer.%s is on chain %s and on chain %s\n", name,
                   found[register, bit], chain
            status = 1
        }
        found[register, bit] = chain
        place[register, bit] = count[chain]
    }
    END {
        if (chains == 0) {
            print "FAIL chain list: no chain"
            exit 1
        }
        for (c = 0; c < chains; c++) {
            if (count[c] != declared[c]) {
                printf "FAIL chain list: chain %d lists %d flops, its header %d\n", c, count[c], declared[c]
                status = 1
            }
            parity = port_inverted[c]
            for (f = count[c]; f >= 1; f--) {
                after[c, f] = parity
                parity = (parity + inverted[c, f]) % 2
            }
        }
        for (r = 1; r in order; r++) {
            register = order[r]
            missing = ""
            for (bit = 0; bit < width[register]; bit++) {
                if (!((register, bit) in found)) {
                    missing = missing (missing == "" ? "" : ",") bit
                    continue
                }
                c = found[register, bit]
                f = place[register, bit]
                printf "%s %d %d %d %d %d\n", register, bit, c, f, count[c], after[c, f] > places
                printf "place %s[%d]: chain %d, flop %d of %d from scan_in, %d from scan_out", register, bit, c, f,
                       count[c], count[c] - f + 1
                printf " (at scan_out after %d shifts%s)\n", count[c] - f, after[c, f] ? ", inverted" : ""
            }
            if (missing == "")
                continue
            status = 1
            if (missing ~ /,/ && split(missing, bits, ",") == width[register])
                printf "FAIL chain list: u_mbist_sequencer.%s[%d:0] is on no chain\n", register, width[register] - 1
            else
                printf "FAIL chain list: u_mbist_sequencer.%s bits %s are on no chain\n", register, missing
        }
        exit status
    }' "$list"
places_status=$?
[ -s "$folder/places.txt" ] || fail "no result register on any chain of $list"

shifts=$(awk '$1 == "chain" && $4 > longest { longest = $4 } END { print longest + 0 }' "$list")

verilator --binary --timing -j "${THREADS:-4}" --top-module scan_flags_tb -Mdir "$folder/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique \
    "$cells" "$here/clock_gate_cells.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$fault_model" \
    "$netlist" "$here/scan_flags_tb.sv" > "$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; fail "the netlist does not build"; }

# A run that hangs is cut off and fails like any other.
timeout "$limit" "$folder/obj/Vscan_flags_tb" +places="$folder/places.txt" +shifts="$shifts" \
    +srams="$(echo $srams | tr -d ' ')" +core_period_ns="$period" \
    +verilator+rand+reset+2 +verilator+seed+1 > "$folder/flags.log" 2>&1
simulation_status=$?
grep -v '^- ' "$folder/flags.log"
[ $simulation_status -ne 124 ] || fail "the simulation did not end within $limit s"
[ $simulation_status -eq 0 ] || fail "the simulation stopped with status $simulation_status"
[ $places_status -eq 0 ] || fail "result registers missing from the chain list"
grep -q '^scan flags: [0-9]* runs, 0 failed$' "$folder/flags.log"
