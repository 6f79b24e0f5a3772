#!/usr/bin/env bash
# Unit tests and model tests
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/unit
mkdir -p "$build"
failed=()

run() {
  local name=$1
  shift
  echo "== unit $name: $*"
  if "$@" > "$build/$name.log" 2>&1; then
    echo "== unit $name: passed"
  else
    echo "== unit $name: FAILED (log in $build/$name.log)"
    tail -5 "$build/$name.log"
    failed+=("$name")
  fi
}

# Check the reference model's own pieces
run model python3 -m model.tests.test_model
run model-phase python3 -m model.tests.test_phase

# Check the layout pictures' DEF reader
run layout-map python3 scripts/test_layout_map.py

# Check the macros' corner views
run macro-views python3 scripts/test_macro_views.py

# Check the listed misses of the own checks
run listed-miss scripts/test_listed_miss.sh

# Compare each unit with its reference
run phase make -C tests/unit/phase test BUILD="$PWD/$build/phase"
run phase-bad make -C tests/unit/phase fail-check BUILD="$PWD/$build/phase"
run input-stage make -C tests/unit/input_stage test BUILD="$PWD/$build/input_stage"
run cumulant make -C tests/unit/cumulant test BUILD="$PWD/$build/cumulant"
run lane make -C tests/unit/lane run BUILD="$PWD/$build/lane"
run sequencer make -C tests/unit/sequencer run BUILD="$PWD/$build/sequencer"
run header env BUILD="$PWD/$build/header" tests/unit/header/run.sh
run ports env BUILD="$PWD/$build/ports" tests/unit/ports/run.sh

if [ ${#failed[@]} -gt 0 ]; then
  echo "UNIT TESTS FAIL: ${failed[*]}"
  exit 1
fi
echo "UNIT TESTS PASS"
