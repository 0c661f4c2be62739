#!/bin/bash
# Prove this RTL equal to release 3.0's with the memory self-test left idle
set -u
[ $# -ge 3 ] || { echo "usage: rtl_equivalence.sh FOLDER REFERENCE_FILES -- FILES"; exit 1; }
folder=$1
shift
reference=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    reference+=("$1")
    shift
done
shift
design=("$@")

fail() {
    echo "FAIL rtl equivalence: $*"
    exit 1
}

[ ${#reference[@]} -gt 0 ] && [ ${#design[@]} -gt 0 ] || fail "no files to compare"
for file in "${reference[@]}" "${design[@]}"; do
    [ -s "$file" ] || fail "no file $file"
done
mkdir -p "$folder"

# Self-test state held at its reset value
# Release 3.0 gets a constant of each name, so the proof holds the design's
# register to it. Every one is reset to 0 and keeps that value while the
# request stays low.
idle_signals=(
    "u_mbist_ring.start_sample 1" "u_mbist_ring.request 1"
    "u_mbist_ring.u_result_sync.stage1 2" "u_mbist_ring.u_result_sync.stage2 2"
    "u_mbist_sequencer.u_request_sync.stage1 1" "u_mbist_sequencer.u_request_sync.stage2 1"
    "u_mbist_sequencer.run_request 1" "u_mbist_sequencer.state 3"
    "u_mbist_sequencer.collar_enable 1" "u_mbist_sequencer.command_own 1"
    "u_mbist_sequencer.command_run 1" "u_mbist_sequencer.command_write 1"
    "u_mbist_sequencer.command_read 1" "u_mbist_sequencer.done_pass 1"
    "u_mbist_sequencer.done_fail 1" "u_mbist_sequencer.flag 8" "u_mbist_sequencer.fail 1"
    "u_mbist_sequencer.u_sequencer_gate.u_cell.GATE 1"
)
for window in prev next; do
    for collar in w0 w1; do
        prefix=u_window_$window.u_collar_$collar
        idle_signals+=(
            "$prefix.own 1" "$prefix.running 1" "$prefix.write 1" "$prefix.read 1"
            "$prefix.bist_enable 2" "$prefix.run 2"
            "$prefix.write_memory_enable 1" "$prefix.write_enable 1"
            "$prefix.read_memory_enable 1" "$prefix.read_enable 1"
            "$prefix.read_issued 1" "$prefix.read_done 1" "$prefix.compare_valid 1"
            "$prefix.group_mismatch 16" "$prefix.mismatch 2"
            "$prefix.u_collar_gate.u_cell.GATE 1"
        )
    done
done

# SRAM pins
# Release 3.0 ties every BIST pin to 0. The enables must stay there, while
# the clocks, addresses, data and masks are left out: release 4.0 drives them
# from the port clocks, all ones and registers that are never loaded here.
sram_idle_pins="A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_REN"
sram_free_pins="A_BIST_CLK A_BIST_ADDR A_BIST_DIN A_BIST_BM B_BIST_CLK B_BIST_ADDR B_BIST_DIN B_BIST_BM"
srams=()
idle_pins=()
for window in prev next; do
    for bank in r0_w0 r0_w1 r1_w0 r1_w1; do
        srams+=("u_window_$window.u_bank_$bank.u_sram")
    done
done
: > "$folder/not_compared.txt"
for sram in "${srams[@]}"; do
    for pin in $sram_free_pins; do
        echo "$sram.$pin" >> "$folder/not_compared.txt"
    done
    for pin in $sram_idle_pins; do
        idle_pins+=("$sram.$pin")
    done
done

idle_names=($(printf '%s\n' "${idle_signals[@]}" | cut -d' ' -f1) "${idle_pins[@]}" mbist_done mbist_fail)

# Both designs flat
# The SRAMs and clock gates become ports, so that their input pins are
# compared by name and their outputs are shared inputs of both designs.
libraries="read_liberty -lib $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $SRAM_DIR/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
elaborate() {
    echo "$libraries"
    echo "read_slang -G NODE_FIFO_QUADS=${NODE_FIFO_QUADS:-2} --top cheju_mc $*"
    echo "hierarchy -top cheju_mc"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
    echo "select -assert-count 8 t:RM_IHPSG13_2P_256x32_c2_bm_bist"
    echo "expose -evert t:RM_IHPSG13_2P_256x32_c2_bm_bist t:sg13g2_slgcp_1"
}
{
    elaborate "${reference[@]}"
    echo "rename cheju_mc reference"
    echo "select -write $folder/reference_outputs.txt o:*"

    # New outputs and the self-test state, all 0 in release 3.0
    echo "cd reference"
    echo "add -output mbist_done 1"
    echo "add -output mbist_fail 1"
    echo "connect -set mbist_done 1'b0"
    echo "connect -set mbist_fail 1'b0"
    for signal in "${idle_signals[@]}"; do
        set -- $signal
        echo "add -wire $1 $2"
        echo "connect -set $1 $2'b0"
    done
    echo "cd"
    echo "design -stash reference"

    elaborate "${design[@]}"
    echo "rename cheju_mc design"
    echo "select -write $folder/design_outputs.txt o:*"

    # Self-test state present under its own names
    for signal in "${idle_signals[@]}"; do
        set -- $signal
        echo "select -assert-count 1 w:$1"
    done

    # Start tied low
    # equiv_make takes no port without a counterpart, so the self-test gates'
    # pins become plain wires again.
    echo "select -assert-count 1 i:mbist_start"
    echo "delete -port i:mbist_start"
    echo "select -assert-count 20 x:*.u_sequencer_gate.u_cell.* x:*.u_collar_gate.u_cell.* %u"
    echo "delete -port x:*.u_sequencer_gate.u_cell.* x:*.u_collar_gate.u_cell.*"
    echo "cd design"
    echo "connect -set mbist_start 1'b0"
    echo "cd"

    # Reset state
    # The inductions below take the reset state as given, so every self-test
    # signal is checked to be 0 while both reset pins are low.
    echo "design -push-copy"
    echo "async2sync"
    echo "sat -seq 1 -verify -set rst_core_n 0 -set rst_ring_n 0 $(printf -- '-prove %s 0 ' "${idle_names[@]}")"
    echo "design -pop"
    echo "design -stash design"

    # Equivalence
    echo "design -copy-from reference -as reference reference"
    echo "design -copy-from design -as design design"
    echo "equiv_make -blacklist $folder/not_compared.txt reference design equiv"
    echo "hierarchy -top equiv"
    echo "async2sync"
    echo "equiv_simple -seq 2"

    # Self-test signals first, then the rest
    # equiv_induct gives up on every cell when a single one already differs
    # in its first step, so the self-test signals get an induction of their
    # own, in which the function's cells are left out.
    echo "select -set idle $(printf 'w:%s ' "${idle_names[@]}")"
    echo "select -set idle @idle %ci1:+\$equiv[Y]"
    echo "select -set function t:\$equiv @idle %d"
    echo "equiv_induct -seq 2 * @function %d"
    echo "equiv_induct -seq 2"
    echo "equiv_status"
} > "$folder/equivalence.ys"

timeout 1800 env TMPDIR=/tmp yosys -q -l "$folder/equivalence.log" "$folder/equivalence.ys" > /dev/null 2>&1
status=$?
if grep -q "ERROR: Called with -verify and proof did fail" "$folder/equivalence.log"; then
    fail "the self-test is not idle in reset ($folder/equivalence.log)"
fi
if [ $status -ne 0 ]; then
    grep -m3 "ERROR" "$folder/equivalence.log"
    fail "the designs were not compared, yosys status $status ($folder/equivalence.log)"
fi

# Every output of release 3.0 must be an output here
names() {
    sed 's|^[^/]*/||' "$1" | sort
}
missing=$(comm -23 <(names "$folder/reference_outputs.txt") <(names "$folder/design_outputs.txt"))
[ -z "$missing" ] || fail "outputs of the reference missing here: $(echo $missing | head -c 400)"

# Every compared name must have got its own equivalence cell
compared=$(names "$folder/reference_outputs.txt" | grep -vxF -f "$folder/not_compared.txt"; printf '%s\n' "${idle_names[@]}")
tried=$(grep -o 'prove \$equiv for \\[^ :]*' "$folder/equivalence.log" | sed 's/.*\\//' | sort -u)
left_out=$(comm -23 <(echo "$compared" | sort -u) <(echo "$tried"))
[ -z "$left_out" ] || fail "not compared: $(echo $left_out | head -c 400)"

# Verdict
# A self-test signal that leaves 0 drags function signals with it, so it is
# named first.
unproven=$(awk '/Unproven \$equiv/ { print $4 }' "$folder/equivalence.log" | sed 's/^\\//; s/_gold$//' | sort -u)
unproven_idle=$(grep -xF -f <(printf '%s\n' "${idle_names[@]}") <<< "$unproven")
if [ -n "$unproven_idle" ]; then
    echo "$unproven_idle" | head -5 | sed 's/^/  unproven: /'
    fail "the self-test leaves idle with mbist_start at 0 ($(echo "$unproven_idle" | wc -l) signals, $folder/equivalence.log)"
fi
if [ -n "$unproven" ]; then
    echo "$unproven" | head -5 | sed 's/^/  unproven: /'
    fail "the designs differ ($(echo "$unproven" | wc -l) signals, $folder/equivalence.log)"
fi
grep -q "Equivalence successfully proven" "$folder/equivalence.log" || fail "no verdict ($folder/equivalence.log)"

bits=$(grep -m1 "Of those cells" "$folder/equivalence.log" | sed 's/ *Of those cells \([0-9]*\) are proven.*/\1/')
ports=$(names "$folder/reference_outputs.txt" | grep -vc '\.u_sram\.\|\.u_cell\.')
sram_pins=$(names "$folder/reference_outputs.txt" | grep '\.u_sram\.' | grep -vcxF -f "$folder/not_compared.txt")
gate_pins=$(names "$folder/reference_outputs.txt" | grep -c '\.u_cell\.')
echo "PASS rtl equivalence: equal to release 3.0 with mbist_start at 0, $bits bits proved" \
     "($ports outputs, $sram_pins SRAM pins with the BIST enables, $gate_pins clock-gate pins," \
     "${#idle_signals[@]} self-test registers and gate enables, mbist_done and mbist_fail held at 0)"
