#!/usr/bin/env bash
# Own check with a listed miss
#
# Usage: scripts/listed_miss.sh KEY COMMAND...
# Runs the check. Where it fails and signoff/pending lists KEY, the miss is reported as open
# and the run passes; where it passes and KEY is still listed, the row is stale and the run fails.
set -uo pipefail
key=$1
shift
pending=${PENDING_FILE:-signoff/pending}

row=""
if [ -f "$pending" ]; then
  row=$(awk -v key="$key" '$1 == key' "$pending")
fi

"$@"
status=$?
if [ $status -eq 0 ] && [ -n "$row" ]; then
  echo "listed miss $key: the check passes, so its row in $pending must go"
  exit 1
elif [ $status -ne 0 ] && [ -n "$row" ]; then
  echo "listed miss $key: open, ${row#"$key"}"
  exit 0
fi
exit $status
