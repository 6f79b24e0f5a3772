#!/usr/bin/env bash
# Spoiled copies of the eight-lane testbench and vectors must fail the derivative check
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/amc8-derive/bad
rm -rf "$work"
mkdir -p "$work"
missed=0

# Note the committed files, which every case leaves as they are
committed() {
  sha256sum tb/goppingen_amc8_tb.sv tests/cases8/*
}
committed > "$work/committed.before"

# Copy the committed testbench and vectors into a case's own folder
copy_sources() {
  local folder=$work/$1
  mkdir -p "$folder"
  cp -p tb/goppingen_amc8_tb.sv "$folder/goppingen_amc8_tb.sv"
  cp -rp tests/cases8 "$folder/cases8"
}

# Run the check on a case's copy and expect it to fail with a given line
expect_failure() {
  local name=$1 expected=$2
  local folder=$work/$name
  echo "== $name, expecting: $expected"
  scripts/check_derivative_sources.sh --bench "$folder/goppingen_amc8_tb.sv" --cases "$folder/cases8" \
    --out "$folder/regen" > "$folder/check.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "$expected" "$folder/check.log"; then
    grep -E "$expected" "$folder/check.log" | head -3
    echo "PASS  $name: the check failed as it should"
  else
    echo "FAIL  $name: the check did not catch it (exit $status, see $folder/check.log)"
    missed=$((missed + 1))
  fi
}

# Change one hex digit in the third line of the packets run's expected outputs
copy_sources vector-digit
spoiled=$work/vector-digit/cases8/packets.exp.hex
awk 'NR == 3 { digit = substr($0, 18, 1); $0 = substr($0, 1, 17) (digit == "0" ? "1" : "0") substr($0, 19) } { print }' \
  tests/cases8/packets.exp.hex > "$spoiled"
if [ "$(cmp -l tests/cases8/packets.exp.hex "$spoiled" | wc -l)" -ne 1 ]; then
  echo "vector-digit: the copy does not differ in exactly one digit"
  missed=$((missed + 1))
fi
expect_failure vector-digit "^differs .*/cases8/packets\.exp\.hex \(first at line 3,"

# Instantiate the base block again in the testbench
copy_sources bench-line
sed -i 's/^  goppingen_amc8 dut (/  goppingen_amc dut (/' "$work/bench-line/goppingen_amc8_tb.sv"
expect_failure bench-line "^differs .*/goppingen_amc8_tb\.sv \(first at line 45,"

# Leave out the counters run's inputs
copy_sources vector-missing
rm "$work/vector-missing/cases8/counters.in.hex"
expect_failure vector-missing "^missing .*/cases8/counters\.in\.hex$"

# See that no case touched the committed files
committed > "$work/committed.after"
if cmp -s "$work/committed.before" "$work/committed.after"; then
  echo "committed testbench and vectors unchanged"
else
  echo "FAIL  the committed testbench or vectors changed"
  missed=$((missed + 1))
fi

if [ $missed -ne 0 ]; then
  echo "derivative check bad inputs: FAIL, $missed missed"
  exit 1
fi
echo "derivative check bad inputs: PASS, 0 of 3 missed"
