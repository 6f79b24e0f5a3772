#!/bin/sh
# Build and run the header decoder unit test, registers starting at random values
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/rtl-ports/header}
mkdir -p "$build"
echo "run.sh: building in $build"
verilator --cc --exe --build -j 2 -Wall -Wno-UNUSEDSIGNAL -O2 --x-initial unique --x-assign unique --top-module amc_header \
  --Mdir "$build" -o header_test \
  "$root/rtl/amc_header.sv" "$root/tests/unit/header/header_test.cpp" > "$build/build.log"
status=0
for seed in ${SEEDS:-1 2 3}; do
  "$build/header_test" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed || status=1
done
exit $status
