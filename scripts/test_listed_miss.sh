#!/usr/bin/env bash
# Listed miss test
set -uo pipefail
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
printf '# rows\nown_checks:block:item  the reason\n' > "$scratch/pending"
failed=0

expect() {
  local name=$1 want=$2
  shift 2
  PENDING_FILE="$scratch/pending" scripts/listed_miss.sh "$@" > "$scratch/out" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "pass $name: exit $got"
  else
    echo "FAIL $name: exit $got, expected $want"
    cat "$scratch/out"
    failed=1
  fi
}

# See a listed miss reported as open, and every other case fail as it must
expect "listed check that fails" 0 own_checks:block:item false
expect "listed check that passes" 1 own_checks:block:item true
expect "unlisted check that fails" 1 own_checks:block:other false
expect "unlisted check that passes" 0 own_checks:block:other true
grep -q "open" "$scratch/out" && { echo "FAIL an unlisted pass printed open"; failed=1; }

[ $failed -eq 0 ] && echo "listed miss: PASS" || echo "listed miss: FAIL"
exit $failed
