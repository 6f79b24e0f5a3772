#!/bin/sh
# Build and run the port units test, registers starting at random values
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/rtl-ports/ports}
mkdir -p "$build"
echo "run.sh: building in $build"
verilator --cc --exe --build -j 2 -Wall -Wno-UNUSEDSIGNAL -O2 --x-initial unique --x-assign unique --top-module ports_unit \
  --Mdir "$build" -o ports_test -CFLAGS "-I$root/tests/unit/header" \
  "$root/rtl/amc_west_port.sv" "$root/rtl/amc_header.sv" "$root/rtl/amc_east_port.sv" \
  "$root/tests/unit/ports/ports_unit.sv" "$root/tests/unit/ports/ports_test.cpp" > "$build/build.log"
status=0
for seed in ${SEEDS:-1 2 3}; do
  "$build/ports_test" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed || status=1
done
exit $status
