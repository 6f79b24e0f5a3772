#!/usr/bin/env bash
# Faulty placed designs must fail the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the block from BLOCK, as the Makefile does, and its build and outline from its settings
block=${BLOCK:-goppingen_amc}
settings=flow/$block.mk
[ -f "$settings" ] || { echo "FAIL  no settings for block $block at $settings"; exit 1; }
build_name=$(sed -n 's/^BUILD_NAME *= *//p' "$settings")
die_area=$(sed -n 's/^DIE_AREA *= *//p' "$settings")
read -r _ _ die_east _ <<< "$die_area"
[ -n "$build_name" ] && [ -n "${die_east:-}" ] || { echo "FAIL  no BUILD_NAME or DIE_AREA in $settings"; exit 1; }
wider_east=$(awk -v east="$die_east" 'BEGIN { printf "%.3f", east + 0.054 }')

good=${1:-build/$build_name/results/3_place.def}
if [ "$block" = goppingen_amc ]; then
  work=build/constraints/spoiled
else
  work=build/constraints/spoiled-$build_name
fi
work=${SPOILED_DIR:-$work}
mkdir -p "$work"
[ -f "$good" ] || { echo "FAIL  no placed design at $good"; exit 1; }
echo "block $block, spoiling $good in $work"
failures=0

# Plant each fault and expect its check to fail
for case in "macro|macros/register_files .*lane 0 has its pins facing east" \
            "pin|pins/sides .*s_axis_tvalid is on the north edge" \
            "supply|supply/grid/VDD  shapes or instances left unconnected" \
            "outline|outline/die .*$wider_east" \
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
