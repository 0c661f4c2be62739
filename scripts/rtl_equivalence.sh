#!/bin/bash
# Prove one RTL equal to another by Yosys's equivalence passes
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

# Both designs flat, the SRAM and the clock-gate cell as boxes
libraries="read_liberty -lib $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $SRAM_DIR/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
elaborate() {
    echo "$libraries"
    echo "read_slang -G NODE_FIFO_QUADS=${NODE_FIFO_QUADS:-2} --top cheju_mc $*"
    echo "hierarchy -top cheju_mc"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
}
{
    elaborate "${reference[@]}"
    echo "rename cheju_mc reference"
    echo "design -stash reference"
    elaborate "${design[@]}"
    echo "rename cheju_mc design"
    echo "design -stash design"
    echo "design -copy-from reference -as reference reference"
    echo "design -copy-from design -as design design"
    echo "equiv_make reference design equiv"
    echo "hierarchy -top equiv"
    echo "async2sync"
    echo "equiv_simple -seq 2"
    echo "equiv_induct -seq 2"
    echo "equiv_status -assert"
} > "$folder/equivalence.ys"

# Every matched signal must be proved, and none may be left unmatched.
TMPDIR=/tmp yosys -q -l "$folder/equivalence.log" "$folder/equivalence.ys" > /dev/null 2>&1
status=$?
summary=$(grep -m1 "Of those cells" "$folder/equivalence.log")
if [ $status -ne 0 ]; then
    grep -m3 "ERROR\|unproven\|Unproven" "$folder/equivalence.log"
    fail "the designs differ or were not compared ($folder/equivalence.log)"
fi
grep -q "Equivalence successfully proven" "$folder/equivalence.log" || fail "no verdict ($folder/equivalence.log)"
echo "PASS rtl equivalence: ${#design[@]} files equal to the reference ($(echo "$summary" | sed "s/ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven./\1 matched signals proved, \2 not/"))"
