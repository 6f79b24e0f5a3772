#!/bin/sh
# Content stamp of a stage's inputs
#
# Usage: stamp.sh STAMP FILE... [-- SETTING...]
# STAMP is rewritten only when the contents of the files or the settings
# change, so make reruns a stage on a real change and never on a touch.

set -eu
stamp=$1
shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$new"
  shift
done
[ $# -gt 0 ] && shift
for setting in "$@"; do
  printf 'setting %s\n' "$setting" >> "$new"
done

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
cp "$new" "$stamp"
echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
