#!/bin/sh
# Proofs that surviving mutants change no output after reset
# With the argument selftest, each proof runs on a spoiled input and must fail
# MUTANT_PROOFS_BUILD replaces the work folder
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MUTANT_PROOFS_BUILD:-$root/build/mutant_proofs}
rtl=$root/rtl
formal=$root/tb/formal
selftest=${1:-}
rm -rf "$work"
mkdir -p "$work"

# The mutant must differ from the frozen file in exactly the lines expected
check_lines() {
  count=$(diff "$1" "$2" | grep -c '^[<>]' || true)
  if [ "$count" -ne "$3" ]; then
    echo "mutant $2 differs from $1 in $count lines, expected $3"
    exit 1
  fi
}

# Mutant 21: u_settings_ring.u_acknowledge_sync.stage2 is never reset
mkdir -p "$work/acknowledge_reset"
cd "$work/acknowledge_reset"
sed -e 's/^module synchronizer #(/module synchronizer_mutant #(/' \
    -e "/^      stage2 <= '0;\$/d" \
    -e '/^      stage2 <= stage1;$/d' \
    -e 's/^  assign synchronized = stage2;$/  always_ff @(posedge clock) begin\n    stage2 <= stage1;\n  end\n\n&/' \
    "$rtl/synchronizer.sv" > synchronizer_mutant.sv
check_lines "$rtl/synchronizer.sv" synchronizer_mutant.sv 8
sed -e 's/^module settings_ring (/module settings_ring_mutant (/' \
    -e 's/^  synchronizer #(.WIDTH(1)) u_acknowledge_sync (/  synchronizer_mutant #(.WIDTH(1)) u_acknowledge_sync (/' \
    "$rtl/settings_ring.sv" > settings_ring_mutant.sv
check_lines "$rtl/settings_ring.sv" settings_ring_mutant.sv 4
cp "$formal/acknowledge_reset_proof.sv" .

# Spoiled: test_mode at 1 takes both resets from the pins, so a pulse between two ring
# edges leaves the unreset flop at 1 and delays the next hand-over
if [ "$selftest" = selftest ]; then
  sed -i "s/(1'b0),\$/(1'b1),/" acknowledge_reset_proof.sv
  check_lines "$formal/acknowledge_reset_proof.sv" acknowledge_reset_proof.sv 4
fi

cat > proof.sby <<EOF
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
plugin -i slang
read_slang --top acknowledge_reset_proof reset_synchronizer.sv synchronizer.sv settings_ring.sv synchronizer_mutant.sv settings_ring_mutant.sv acknowledge_reset_proof.sv
setattr -set init 1'b0 acknowledge_reset_proof/w:reset_seen
prep -top acknowledge_reset_proof

[files]
$rtl/reset_synchronizer.sv
$rtl/synchronizer.sv
$rtl/settings_ring.sv
synchronizer_mutant.sv
settings_ring_mutant.sv
acknowledge_reset_proof.sv
EOF

# Mutant 24: u_interpolator.pair_fits is never reset
mkdir -p "$work/pair_fits_reset"
cd "$work/pair_fits_reset"
sed -e 's/^module interpolator (/module interpolator_mutant (/' \
    -e "/^      pair_fits <= 1'b0;\$/d" \
    -e '/^      pair_fits <= new_prev_fits && new_next_fits;$/d' \
    -e 's/^  assign busy = step_valid || pair_valid.*$/  always_ff @(posedge clock) begin\n    if (step_advance) begin\n      pair_fits <= new_prev_fits \&\& new_next_fits;\n    end\n  end\n\n&/' \
    "$rtl/interpolator.sv" > interpolator_mutant.sv
check_lines "$rtl/interpolator.sv" interpolator_mutant.sv 10
depth=4

# Spoiled: the mutant loads the inverted fit flag, and the base case runs deep enough
# to reach a pair
if [ "$selftest" = selftest ]; then
  sed -i 's/^      pair_fits <= new_prev_fits \&\& new_next_fits;$/      pair_fits <= !(new_prev_fits \&\& new_next_fits);/' interpolator_mutant.sv
  check_lines "$rtl/interpolator.sv" interpolator_mutant.sv 10
  depth=16
fi

cat > proof.sby <<EOF
[options]
mode prove
multiclock on
depth $depth

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top pair_fits_reset_proof lane_stepper.sv pair_address.sv strip_slots.sv pair_credits.sv interpolator.sv interpolator_mutant.sv pair_fits_reset_proof.sv
setattr -set init 1'b0 pair_fits_reset_proof/w:reset_seen
prep -top pair_fits_reset_proof

[files]
$rtl/lane_stepper.sv
$rtl/pair_address.sv
$rtl/strip_slots.sv
$rtl/pair_credits.sv
$rtl/interpolator.sv
interpolator_mutant.sv
$formal/pair_fits_reset_proof.sv
EOF

# Mutant 15 (release 2.2's draw): pixel 1's x clamp compares against 118,
# bit 0 of the bound inverted, and still clamps to 119
mkdir -p "$work/clamp_bound"
cd "$work/clamp_bound"
sed -e 's/^module pair_address (/module pair_address_mutant (/' \
    -e "s/^  assign x1 = clamp(position1_x, X_LOW, X_HIGH);\$/  assign x1 = (\$signed(position1_x) < X_LOW) ? X_LOW[7:0] : (\$signed(position1_x) > (X_HIGH ^ 9'sd1)) ? X_HIGH[7:0] : position1_x[7:0];/" \
    "$rtl/pair_address.sv" > pair_address_mutant.sv
check_lines "$rtl/pair_address.sv" pair_address_mutant.sv 4

# Spoiled: the mutant also clamps to the changed bound, which moves position 119
if [ "$selftest" = selftest ]; then
  sed -i "s/? X_HIGH\[7:0\] : position1_x/? 8'(X_HIGH ^ 9'sd1) : position1_x/" pair_address_mutant.sv
  check_lines "$rtl/pair_address.sv" pair_address_mutant.sv 4
fi

cat > proof.sby <<EOF
[options]
mode prove

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top clamp_bound_proof pair_address.sv pair_address_mutant.sv clamp_bound_proof.sv
prep -top clamp_bound_proof

[files]
$rtl/pair_address.sv
pair_address_mutant.sv
$formal/clamp_bound_proof.sv
EOF

# Run all three, one result line each
status=0
for proof in acknowledge_reset pair_fits_reset clamp_bound; do
  cd "$work/$proof"
  start=$(date +%s)
  sby -f proof.sby > sby.log 2>&1 || true
  if grep -q 'DONE (PASS' sby.log; then
    result=proved
  elif grep -q 'DONE (FAIL' sby.log; then
    result=disproved
  else
    result=error
  fi
  if [ "$selftest" = selftest ]; then
    [ "$result" = disproved ] || status=1
  else
    [ "$result" = proved ] || status=1
  fi
  printf '%-20s %-10s %4d s  %s\n' "$proof" "$result" "$(($(date +%s) - start))" \
    "$(grep 'summary: engine_0 (\|summary: successful\|summary:   failed' sby.log | tail -1 | sed 's/.*summary: *//')"
done
exit $status
