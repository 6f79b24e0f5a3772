#!/usr/bin/env bash
# Faulty hand-off views must fail their read-back checks
# Give the make settings of the views to spoil, such as BLOCK=goppingen_amc8, or
# HANDOFF=... HANDOFF_SCRATCH=...
set -uo pipefail
cd "$(dirname "$0")/.."

settings=("$@")
read -r views scratch top mode_sdc < <(make -s --no-print-directory "${settings[@]}" \
  --eval 'handoff-places: ; @echo $(HANDOFF) $(HANDOFF_SCRATCH) $(DESIGN_TOP) $(HANDOFF_MODE_SDC)' handoff-places)
echo "bad-input test: views of $top in $views, committed constraints $mode_sdc"
work=$scratch/bad
mkdir -p "$work"
missed=0

# Run one check on a faulty input and expect it to fail with a given line
expect_failure() {
  local name=$1 expected=$2
  shift 2
  echo "== $name, expecting: $expected"
  make --no-print-directory "${settings[@]}" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "$expected" "$work/$name.log"; then
    grep -E "$expected" "$work/$name.log" | head -3
    echo "PASS  $name: the check failed as it should"
  else
    echo "FAIL  $name: the check did not catch it (exit $status, see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

for file in "$views/$top.lef" "$views/${top}_func_SS.sdc" "$views/${top}_SS.lib" "$views/${top}_FF.lib"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  no view $file, run make views first"
    exit 1
  fi
done

# Read the outline and the first shape of s_axis_tvalid from the abstract
read -r width height < <(awk '/^  SIZE / {print $2, $4; exit}' "$views/$top.lef")
read -r pin_layer pin_x pin_y < <(awk '/^  PIN s_axis_tvalid$/ {pin = 1} pin && /LAYER/ {layer = $2}
  pin && /^ *RECT/ {print layer, $2, $3; exit}' "$views/$top.lef")
if [ -z "$height" ] || [ -z "$pin_y" ]; then
  echo "FAIL  no outline or s_axis_tvalid shape read from $views/$top.lef"
  exit 1
fi
wider=$(awk -v width="$width" 'BEGIN {printf "%.3f", width + 0.054}')
height=$(awk -v height="$height" 'BEGIN {printf "%.3f", height}')
pin_x=$(awk -v x="$pin_x" 'BEGIN {printf "%.3f", x}')
moved=$(awk -v y="$pin_y" 'BEGIN {printf "%.3f", y + 4}')

# Spoil the abstract: its size, a west pin, a supply layer and one obstruction
abstract_check() {
  expect_failure "$1" "$2" views-abstract HANDOFF_CHECK_LEF="$work/$1.lef" HANDOFF_PINS="$work/$1.pins"
}
sed -E "s/^  SIZE ${width//./\\.} BY/  SIZE $wider BY/" "$views/$top.lef" > "$work/abstract-size.lef"
abstract_check abstract-size "abstract: FAIL, size $wider x $height um, not the outline"
awk '/^  PIN s_axis_tvalid$/ {pin = 1}
  pin && /^ *RECT/ {match($0, /^ *RECT +/); $0 = substr($0, 1, RLENGTH) sprintf("%s %.3f %s %.3f ;", $2, $3 + 4, $4, $5 + 4); pin = 0}
  {print}' "$views/$top.lef" > "$work/abstract-pin.lef"
abstract_check abstract-pin "abstract: FAIL, pin s_axis_tvalid is $pin_layer $pin_x $moved"
awk '/^  PIN VDD$/ {pin = 1} /^  END VDD$/ {pin = 0} pin {sub(/LAYER M9 ;/, "LAYER M7 ;")} {print}' \
  "$views/$top.lef" > "$work/abstract-supply.lef"
abstract_check abstract-supply "abstract: FAIL, supply pin VDD is POWER on M7 M8"
awk '/^  OBS$/ {obs = 1} obs && /LAYER M6 ;/ {skip = 2} skip > 0 {skip--; next} {print}' \
  "$views/$top.lef" > "$work/abstract-obstruction.lef"
abstract_check abstract-obstruction "abstract: FAIL, M6, which the block uses, is not blocked"

# Swap the fast view for the slow one, and hide the flat figures
mkdir -p "$work/views-swapped"
cp "$views/${top}_SS.lib" "$views/${top}_TT.lib" "$work/views-swapped/"
sed "s/library *( *${top}_SS *)/library (${top}_FF)/" "$views/${top}_SS.lib" > "$work/views-swapped/${top}_FF.lib"
expect_failure timing-swapped "timing views: FAIL, FF clock-to-output of m_axis_tvalid" \
  views-timing HANDOFF_CHECK_DIR="$work/views-swapped"
expect_failure timing-no-flat "timing views: FAIL, no flat setup of s_axis_tvalid at SS" \
  views-timing HANDOFF_CHECK_FLAT="$work/missing/flat_func"

# Spoil the hand-off constraints: the sign-off command's name, a missing file, a budget 5 ps off and a
# port that does not exist
constraints_check() {
  expect_failure "$1" "$2" views-constraints HANDOFF_CHECK_CASE=func_SS HANDOFF_CHECK_SDC="$3"
}
constraints_check constraints-signoff "handoff sdc: FAIL, func SS, the text names the sign-off command" "$mode_sdc"
constraints_check constraints-missing "handoff sdc: FAIL, func SS, no file" "$work/missing.sdc"
sed -E 's/-max 320 \$west_stream/-max 325 $west_stream/' "$views/${top}_func_SS.sdc" > "$work/budget.sdc"
constraints_check constraints-budget "handoff sdc: FAIL, func SS, setup slack of s_axis_tvalid .* 5\.00 apart" \
  "$work/budget.sdc"
{ cat "$views/${top}_func_SS.sdc"; echo 'set_load 5 [get_ports m_axis_tlast]'; } > "$work/unmatched.sdc"
constraints_check constraints-unmatched "handoff sdc: FAIL, func SS, unmatched objects in .*: 1$" "$work/unmatched.sdc"

echo "bad-input test: $missed missed"
[ $missed -eq 0 ]
