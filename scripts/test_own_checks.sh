#!/usr/bin/env bash
# Bad inputs must fail the scan shift, reset, layout target and hold buffer checks
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/bad
mkdir -p "$work"
missed=0

# Run one make target on a bad input and expect it to fail with a given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  echo "== $name, expecting: $expected"
  make --no-print-directory "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "$expected" "$work/$name.log"; then
    grep -E "$expected" "$work/$name.log" | head -3
    echo "PASS  $name: the check failed as it should"
  else
    echo "FAIL  $name: the check did not catch it (exit $status, see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# Cut chain 5, and cross chains 7 and 8 at their 200th flop
expect_failure scan-cut "^ +5 .*FAIL scan_out stays unknown" scan-check SCAN_FAULT=cut
expect_failure scan-swap "^ +7 .*FAIL .*scan_out carries scan_in\[8\]" scan-check SCAN_FAULT=swap

# Take reset out of the lane clock gate's enable
expect_failure xcheck-lane-gate "FAIL .*reset registers differ .*u_lane\.active" xcheck XCHECK_FAULT=lane-gate

# Tighten the SLVT limit, then turn two common LVT cells to SLVT in a copy of the final DEF
expect_failure targets-tight-limit "^SLVT share of cells .* FAIL$" targets TARGET_LIMITS=slvt_share=0.10
make --no-print-directory build/checks/flow/final.def > /dev/null
sed -E 's/ (INVx1|AO32x1)_ASAP7_75t_L / \1_ASAP7_75t_SL /' build/checks/flow/final.def > "$work/slvt.def"
expect_failure targets-slvt-def "^SLVT share of cells .* FAIL$" targets TARGETS_DESIGN="$work/slvt.def"

# Move one spare by four sites, wire one spare output onto a functional net and take one spare
# input off its tie net, each in a copy of the final DEF
awk '$1 == "-" && $2 == "spare_g040_nand2_0" { $7 += 216 } { print }' build/checks/flow/final.def > "$work/spare_moved.def"
expect_failure targets-spare-moved "^spare places .* FAIL$" targets TARGETS_DESIGN="$work/spare_moved.def"
sed -E 's/^( +- _0001_ )\(/\1( spare_g040_nand2_0 Y ) (/' build/checks/flow/final.def > "$work/spare_output.def"
expect_failure targets-spare-output "^spare outputs .* FAIL$" targets TARGETS_DESIGN="$work/spare_output.def"
sed 's/ ( spare_g040_nand2_0 A )//' build/checks/flow/final.def > "$work/spare_input.def"
expect_failure targets-spare-input "^spare inputs .* FAIL$" targets TARGETS_DESIGN="$work/spare_input.def"

# Tighten the spare distance, and name a spare in the record that the design lacks
expect_failure targets-spare-distance "^spare distance .* <= 8 um +FAIL$" targets TARGET_LIMITS=spare_distance=8
make --no-print-directory build/checks/flow/spare_cells.txt > /dev/null
sed 's/\tspare_g040_inv_1\t/\tspare_g040_inv_7\t/' build/checks/flow/spare_cells.txt > "$work/spare_record.txt"
expect_failure targets-spare-record "^spare groups complete .* FAIL$" targets SPARE_RECORD="$work/spare_record.txt"

# On the spare trial's layout (make spare-trial), leave the first spare that the trial took off
# its record, and add one that is still free, in copies of the trial's results
trial=(BUILD=build/spare-trial CHECKS=build/spare-trial/checks)
used=build/spare-trial/checks/flow/spares_used.txt
make --no-print-directory checks-copy "${trial[@]}" SPARES_USED="$used" > "$work/trial-copy.log" 2>&1 \
  || echo "trial copies: FAILED (see $work/trial-copy.log)"
if [ -f "$used" ]; then
  awk 'NR != 2' "$used" > "$work/spares_used_short.txt"
  (cat "$used"; grep -P '^\d+\tspare_g100_xor2_0\t' build/checks/flow/spare_cells.txt |
    awk -F'\t' -v OFS='\t' '{ print "idle", $2, $3, $4, $5 }') > "$work/spares_used_extra.txt"
fi
expect_failure targets-used-short "^spares used .* FAIL$" targets "${trial[@]}" SPARES_USED="$work/spares_used_short.txt"
expect_failure targets-used-extra "^spares used .* FAIL$" targets "${trial[@]}" SPARES_USED="$work/spares_used_extra.txt"

# Allow fewer shift hold buffers, and fewer hold buffers in all, than the netlist has
expect_failure shift-holds-tight "^shift hold buffers: FAIL" shift-holds SHIFT_HOLD_MAX=0
expect_failure hold-total-tight "^hold buffers: FAIL" shift-holds HOLD_BUFFER_MAX=0

echo "bad-input test: $missed missed"
[ $missed -eq 0 ]
