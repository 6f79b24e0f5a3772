#!/usr/bin/env bash
# Faulty placed designs must fail the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

good=${1:-build/flow/results/3_place.def}
work=build/constraints/spoiled
mkdir -p "$work"
[ -f "$good" ] || { echo "FAIL  no placed design at $good"; exit 1; }
failures=0

# Plant each fault and expect its check to fail
for case in "macro|macros/register_files .*lane 0 has its pins facing east" \
            "pin|pins/sides .*s_axis_tvalid is on the north edge" \
            "supply|supply/grid/VDD  shapes or instances left unconnected" \
            "outline|outline/die .*217.026" \
            "spare|scan/spares .*1 on a chain or on scan_en"; do
  fault=${case%%|*}
  expected=${case#*|}
  echo "== fault $fault, expecting: FAIL  $expected"
  FAULT=$fault CHECK_DEF="$good" SPOILED_DEF="$work/$fault.def" \
    openroad -exit -no_splash -threads 2 scripts/spoil_def.tcl > "$work/$fault.spoil.log" 2>&1
  if [ ! -s "$work/$fault.def" ]; then
    echo "FAIL  $fault: no faulty DEF written (see $work/$fault.spoil.log)"
    failures=$((failures + 1))
    continue
  fi
  CHECK_DEF="$work/$fault.def" openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl > "$work/$fault.check.log" 2>&1
  status=$?
  grep '^FAIL' "$work/$fault.check.log"
  if [ $status -ne 0 ] && grep -q "^FAIL  $expected" "$work/$fault.check.log"; then
    echo "PASS  $fault: the check failed as it should"
  else
    echo "FAIL  $fault: the check did not catch it (exit $status)"
    failures=$((failures + 1))
  fi
done

echo "bad-input test: $failures missed"
[ $failures -eq 0 ]
