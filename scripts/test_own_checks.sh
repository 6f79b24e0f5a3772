#!/usr/bin/env bash
# Bad inputs must fail the scan shift, reset, layout target and hold buffer checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the block from BLOCK, as the Makefile does, and its checks folder from its settings
export BLOCK=${BLOCK:-goppingen_amc}
settings=flow/$BLOCK.mk
[ -f "$settings" ] || { echo "FAIL  no settings for block $BLOCK at $settings"; exit 1; }
checks_name=$(sed -n 's/^CHECKS_NAME *= *//p' "$settings")
[ -n "$checks_name" ] || { echo "FAIL  no CHECKS_NAME in $settings"; exit 1; }
flow=build/$checks_name/flow

# Take the spare trial's build folder from the settings as well, as make spare-trial does
eco_build_name=$(sed -n 's/^ECO_BUILD_NAME *= *//p' "$settings")
[ -n "$eco_build_name" ] || { echo "FAIL  no ECO_BUILD_NAME in $settings"; exit 1; }
trial_build=${SPARE_TRIAL:-build/$eco_build_name}

work=build/$checks_name/bad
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

# Name a spare of the record: the given one where the record holds it, else the one of this
# kind in the middle of the record, leaving out those that a record of used spares names
record=$flow/spare_cells.txt
pick_spare() {
  local name=$1 kind=$2 used=${3:-/dev/null}
  if grep -qP "^\d+\t$name\t" "$record"; then
    echo "$name"
  else
    awk -F'\t' -v kind="$kind" 'FILENAME == ARGV[1] { taken[$2] = 1; next }
      $2 ~ "^spare_g[0-9]+_" kind "$" && !($2 in taken) { found[n++] = $2 }
      END { if (n) print found[int(n / 2)] }' "$used" "$record"
  fi
}

# Cut chain 5, and cross chains 7 and 8 at their 200th flop
expect_failure scan-cut "^ +5 .*FAIL scan_out stays unknown" scan-check SCAN_FAULT=cut
expect_failure scan-swap "^ +7 .*FAIL .*scan_out carries scan_in\[8\]" scan-check SCAN_FAULT=swap

# Take reset out of the lane clock gate's enable
expect_failure xcheck-lane-gate "FAIL .*reset registers differ .*u_lane\.active" xcheck XCHECK_FAULT=lane-gate

# Tighten the SLVT limit, then turn two common LVT cells to SLVT in a copy of the final DEF
expect_failure targets-tight-limit "^SLVT share of cells .* FAIL$" targets TARGET_LIMITS=slvt_share=0.10
make --no-print-directory $flow/final.def $record > /dev/null
sed -E 's/ (INVx1|AO32x1)_ASAP7_75t_L / \1_ASAP7_75t_SL /' $flow/final.def > "$work/slvt.def"
expect_failure targets-slvt-def "^SLVT share of cells .* FAIL$" targets TARGETS_DESIGN="$work/slvt.def"

# Move one spare by four sites, wire one spare output onto a functional net and take one spare
# input off its tie net, each in a copy of the final DEF
spare=$(pick_spare spare_g040_nand2_0 nand2_0)
net=_0001_
if ! grep -qE "^ +- $net \(" $flow/final.def; then
  net=$(awk '/^NETS / { nets = 1; next } /^END NETS/ { exit } nets && $1 == "-" && $2 ~ /^_[0-9]+_$/ && $3 == "(" { print $2; exit }' \
    $flow/final.def)
fi
echo "spare $spare, functional net $net"
awk -v spare="$spare" '$1 == "-" && $2 == spare { $7 += 216 } { print }' $flow/final.def > "$work/spare_moved.def"
expect_failure targets-spare-moved "^spare places .* FAIL$" targets TARGETS_DESIGN="$work/spare_moved.def"
sed -E "s/^( +- $net )\(/\1( $spare Y ) (/" $flow/final.def > "$work/spare_output.def"
expect_failure targets-spare-output "^spare outputs .* FAIL$" targets TARGETS_DESIGN="$work/spare_output.def"
sed "s/ ( $spare A )//" $flow/final.def > "$work/spare_input.def"
expect_failure targets-spare-input "^spare inputs .* FAIL$" targets TARGETS_DESIGN="$work/spare_input.def"

# Tighten the spare distance, and name a spare in the record that the design lacks
expect_failure targets-spare-distance "^spare distance .* <= 8 um +FAIL$" targets TARGET_LIMITS=spare_distance=8
renamed=$(pick_spare spare_g040_inv_1 inv_1)
sed "s/\t$renamed\t/\t${renamed%_1}_7\t/" $record > "$work/spare_record.txt"
expect_failure targets-spare-record "^spare groups complete .* FAIL$" targets SPARE_RECORD="$work/spare_record.txt"

# On the spare trial's layout (make spare-trial), leave the first spare that the trial took off
# its record, and add one that is still free, in copies of the trial's results
trial=(BUILD=$trial_build CHECKS=$trial_build/checks)
used=$trial_build/checks/flow/spares_used.txt
if [ -f "$trial_build/results/6_final.odb" ]; then
  make --no-print-directory checks-copy "${trial[@]}" SPARES_USED="$used" > "$work/trial-copy.log" 2>&1 \
    || echo "trial copies: FAILED (see $work/trial-copy.log)"
  if [ -f "$used" ]; then
    free=$(pick_spare spare_g100_xor2_0 xor2_0 "$used")
    awk 'NR != 2' "$used" > "$work/spares_used_short.txt"
    (cat "$used"; grep -P "^\d+\t$free\t" $record |
      awk -F'\t' -v OFS='\t' '{ print "idle", $2, $3, $4, $5 }') > "$work/spares_used_extra.txt"
  fi
  expect_failure targets-used-short "^spares used .* FAIL$" targets "${trial[@]}" SPARES_USED="$work/spares_used_short.txt"
  expect_failure targets-used-extra "^spares used .* FAIL$" targets "${trial[@]}" SPARES_USED="$work/spares_used_extra.txt"
else
  for name in targets-used-short targets-used-extra; do
    echo "FAIL  $name: no spare trial layout at $trial_build/results"
    missed=$((missed + 1))
  done
fi

# Allow fewer shift hold buffers, and fewer hold buffers in all, than the netlist has
expect_failure shift-holds-tight "^shift hold buffers: FAIL" shift-holds SHIFT_HOLD_MAX=0
expect_failure hold-total-tight "^hold buffers: FAIL" shift-holds HOLD_BUFFER_MAX=0

echo "bad-input test: $missed missed"
[ $missed -eq 0 ]
