#!/usr/bin/env bash
# Route check on a bad input
set -euo pipefail
cd "$(dirname "$0")/.."

reports=${1:-build/flow/reports}
bad=build/checks/route-bad
rm -rf "$bad"
mkdir -p "$bad"

# Plant a router violation in each routing stage and a negative setup slack
cp "$reports"/6_final_paths.txt "$reports"/6_final_hold_slow.txt "$reports"/6_final_hold_fast.txt "$bad"/
printf 'violation type: Short\n  srcs: net_a net_b\n' > "$bad"/5_route_drc.rpt
printf 'violation type: Short\n  srcs: net_c net_d\n' > "$bad"/5_eco_drc.rpt
sed -i -E '0,/[0-9.]+ +slack \(MET\)/s//-3.1   slack (VIOLATED)/' "$bad"/6_final_paths.txt

# Expect both planted faults to fail
echo "planting two shorts and a setup miss in $bad"
if python3 scripts/check_route.py --reports "$bad" | tee "$bad"/check.log; then
  echo "BAD-INPUT TEST FAIL: the route check passed a bad input"
  exit 1
fi
grep -q "FAIL router violations at route" "$bad"/check.log
grep -q "FAIL router violations after the ECO" "$bad"/check.log
grep -q "FAIL setup slack" "$bad"/check.log
echo "BAD-INPUT TEST PASS"
