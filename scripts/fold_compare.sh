#!/usr/bin/env bash
# Text compare of the repository's sources with release 1.5's patched copy: release 1.5's
# commit is unpacked into a build folder, its own make rule writes the patched copy (the
# counters patch applied to release 1.4's RTL, model and generator, and every run's vectors
# generated again), and every file of rtl/, tb/, model/ and tests/cases/ must then be equal
# here. Needs the repository's history, which holds that commit.
set -uo pipefail
cd "$(dirname "$0")/.."
commit=${1:-525e9e3}
out=build/fold-compare
rm -rf "$out"
mkdir -p "$out/release"
if ! git archive "$commit" | tar -x -C "$out/release"; then
  echo "fold compare: FAIL, commit $commit cannot be unpacked"
  exit 1
fi
if ! make -C "$out/release" --no-print-directory r15-src BUILD=build/flow > "$out/r15-src.log" 2>&1; then
  tail -20 "$out/r15-src.log"
  echo "fold compare: FAIL, release 1.5's patched copy was not written (see $out/r15-src.log)"
  exit 1
fi
copy=$out/release/build/r15/src
files=0
differ=0
for folder in rtl tb model tests/cases; do
  if [ ! -d "$copy/$folder" ]; then
    echo "fold compare: FAIL, the patched copy has no $folder"
    exit 1
  fi
  while read -r file; do
    files=$((files + 1))
    if ! cmp -s "$file" "$copy/$file"; then
      echo "fold compare: $file differs from release 1.5's patched copy"
      differ=$((differ + 1))
    fi
  done < <(git ls-files "$folder")
  # A file of the patched copy that the repository lacks counts too
  while read -r file; do
    name=${file#"$copy"/}
    if ! git ls-files --error-unmatch "$name" > /dev/null 2>&1; then
      echo "fold compare: $name is in release 1.5's patched copy only"
      differ=$((differ + 1))
    fi
  done < <(find "$copy/$folder" -type f ! -path '*/__pycache__/*')
done
if [ $files -eq 0 ] || [ $differ -gt 0 ]; then
  echo "fold compare: FAIL, $differ of $files files differ from release 1.5's patched copy ($commit)"
  exit 1
fi
echo "fold compare: PASS, $files files of rtl, tb, model and tests/cases equal release 1.5's patched copy ($commit)"
