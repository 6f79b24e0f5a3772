#!/bin/sh
# Testbench at 18 lanes
#
# Idle lane slots (candidate index 48 or more) must count nothing and never be ranked. The
# runs use an all-zero template, which an empty histogram matches with score 0, so a ranked
# idle slot would win the sweep. The signoff testbench never overrides a parameter, so this
# script builds a copy of it whose instance sets LANES.
set -eu
cd "$(dirname "$0")/../.."
lanes=${LANES:-18}
out=build/verify/lanes$lanes
runs=${RUNS:-"sweeps ties gaps workload"}
mkdir -p "$out/cases"

echo "generating vectors for $lanes lanes: $runs"
python3 model/gen_cases.py --lanes "$lanes" --out "$out/cases" $runs

echo "building the testbench with LANES=$lanes"
sed "s/^  goppingen_amc dut (/  goppingen_amc #(.LANES($lanes)) dut (/" tb/goppingen_amc_tb.sv > "$out/goppingen_amc_tb.sv"
grep -q "LANES($lanes)" "$out/goppingen_amc_tb.sv"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="sim/asap7_icg.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v"
verilator --binary --timing -Wno-fatal -j 3 --top goppingen_amc_tb --Mdir "$out/obj" -o tb \
    $models $files "$out/goppingen_amc_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

failed=0
for run in $runs; do
    "$out/obj/tb" +test="$run" +cases="$out/cases" +period_ns=0.666 > "$out/$run.log" 2>&1 || true
    last=$(grep -v '^- ' "$out/$run.log" | tail -1)
    echo "$run: $last"
    [ "$last" = "BENCH PASS" ] || { grep -E "MISMATCH|ERROR" "$out/$run.log" | head -5; failed=$((failed + 1)); }
done
echo "$failed of $(echo $runs | wc -w) runs failed at $lanes lanes"
[ "$failed" -eq 0 ]
