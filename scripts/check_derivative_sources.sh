#!/usr/bin/env bash
# Eight-lane testbench and vectors against what their scripts write
set -uo pipefail
cd "$(dirname "$0")/.."

bench=tb/goppingen_amc8_tb.sv
cases=tests/cases8
out=build/amc8-derive/sources
while [ $# -gt 0 ]; do
  case $1 in
    --bench) bench=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "derivative sources: FAIL, unknown option $1 (--bench FILE, --cases DIR, --out DIR)"; exit 2 ;;
  esac
done
case $out in
  build/*) ;;
  *) echo "derivative sources: FAIL, the scratch folder $out is not under build/"; exit 2 ;;
esac
rm -rf "$out"
mkdir -p "$out/cases8"
problems=0

# Write the testbench again
echo "derivative sources: writing the testbench into $out"
if ! python3 scripts/derive_bench.py --out "$out/goppingen_amc8_tb.sv" > "$out/derive_bench.log" 2>&1; then
  cat "$out/derive_bench.log"
  echo "derivative sources: FAIL, the testbench could not be written"
  exit 1
fi

# Write the vectors again, on one thread
echo "derivative sources: writing the eight-lane vectors into $out/cases8"
if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --lanes 8 --out "$out/cases8" \
    > "$out/gen_cases.log" 2>&1; then
  tail -20 "$out/gen_cases.log"
  echo "derivative sources: FAIL, the vectors could not be written"
  exit 1
fi
generated=$(cd "$out/cases8" && ls)
if [ -z "$generated" ]; then
  echo "derivative sources: FAIL, the generator wrote no vectors"
  exit 1
fi

# Compare one written file with the committed one
compare() {
  local written=$1 committed=$2
  if [ ! -f "$committed" ]; then
    echo "missing  $committed"
    problems=$((problems + 1))
  elif ! cmp -s "$written" "$committed"; then
    echo "differs  $committed (first at line $(diff "$written" "$committed" | grep -m1 -oE '^[0-9]+' ), written again as $written)"
    problems=$((problems + 1))
  else
    echo "same     $committed"
  fi
}

compare "$out/goppingen_amc8_tb.sv" "$bench"
for name in $generated; do
  compare "$out/cases8/$name" "$cases/$name"
done

# Committed vectors that the generator no longer writes, and runs of the base block without eight-lane vectors
for path in "$cases"/*.hex; do
  [ -e "$path" ] || continue
  if [ ! -f "$out/cases8/$(basename "$path")" ]; then
    echo "extra    $path (not written by the generator)"
    problems=$((problems + 1))
  fi
done
for path in tests/cases/*.hex; do
  if [ ! -f "$out/cases8/$(basename "$path")" ]; then
    echo "missing  $out/cases8/$(basename "$path") (a run of the base block)"
    problems=$((problems + 1))
  fi
done
if [ ! -f "$cases/README.rst" ]; then
  echo "missing  $cases/README.rst"
  problems=$((problems + 1))
fi

count=$(( $(echo "$generated" | wc -l) + 1 ))
if [ $problems -ne 0 ]; then
  echo "derivative sources: FAIL, $problems problems in $count files"
  exit 1
fi
echo "derivative sources: PASS, $count files are as written again"
