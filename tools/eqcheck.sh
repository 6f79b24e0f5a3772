#!/bin/sh
# Equivalence of a netlist to the RTL
#
# Usage: eqcheck.sh NETLIST FOLDER STAGES [FAULT]
# Takes DESIGN_TOP, DESIGN_PARAMETERS, DESIGN_FILES and the EQCHECK_ settings of equivalence.mk
# from the environment.
# Exits with eqcheck's own code: 0 alone means equivalent.

set -eu
netlist=$1
folder=$2
stages=$3
fault=${4:-}
root=$(pwd)

# Stop where an input is missing, since a check that cannot run fails
for input in "$netlist" "$stages"; do
  if [ ! -e "$input" ]; then
    echo "eqcheck: FAIL, no $input (run make final first)"
    exit 5
  fi
done

# Run in the real folder, which eqcheck needs, with the inputs one folder below
mkdir -p "$folder"
work=$(cd -P "$folder" && pwd)
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log" "$work/fault_port.txt"
mkdir -p "$work/inputs"

# Write the reference from the RTL, without the ports that layout rewires
echo "eqcheck: reference from the RTL"
parameters=""
for setting in $DESIGN_PARAMETERS; do
  parameters="$parameters -G $setting"
done
libs=""
for lib in $EQCHECK_LIBS; do
  case $lib in
    /*) ;;
    *) lib=$root/$lib ;;
  esac
  copy=$work/inputs/$(basename "$lib")
  cp "$(readlink -f "$lib")" "$copy" || exit 5
  libs="$libs $copy"
done
removed=""
for port in $EQCHECK_REMOVED_PORTS; do
  removed="$removed --remove-port $port"
done
# shellcheck disable=SC2086
gatesyn ref --top "$DESIGN_TOP" $parameters $(for lib in $libs; do printf ' --lib %s' "$lib"; done) \
  $removed --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" $DESIGN_FILES \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 5; }
grep -E '^(x|undriven|z|latch|stop) ' "$work/inputs/findings.txt" || true

# Copy the netlist without fill, taps and the rewired ports, with a planted fault if asked.
# A changed gate names the output where it shows in fault_port.txt.
# Any failure before eqcheck runs exits 5, since exit 1 would read as a difference found.
echo "eqcheck: netlist $netlist"
fault_options=""
if [ -n "$fault" ]; then
  fault_options="--fault $fault --fault-port $work/fault_port.txt"
  for lib in $libs; do
    fault_options="$fault_options --lib $lib"
  done
fi
# shellcheck disable=SC2086
python3 "$root/tools/eqcheck_netlist.py" "$netlist" "$work/inputs/netlist.v" \
  $(for port in $EQCHECK_REMOVED_PORTS; do printf ' --remove-port %s' "$port"; done) $fault_options || exit 5

# Cut registers out of both designs: those of EQCHECK_OBSERVE get their state as an input and
# their next state as an output, and those of EQCHECK_HOLD keep their power-up value
if [ -n "${EQCHECK_OBSERVE:-}${EQCHECK_HOLD:-}" ]; then
  for design in reference:ref.v netlist:netlist.v; do
    # shellcheck disable=SC2086
    python3 "$root/tools/eqcheck_cut.py" "${design%%:*}" "$work/inputs/${design#*:}" \
      ${EQCHECK_OBSERVE:+--observe $EQCHECK_OBSERVE} ${EQCHECK_HOLD:+--hold $EQCHECK_HOLD} || exit 5
  done
fi

# Take the synthesis stages as hints, linked where the file system allows
cp -al "$stages" "$work/inputs/stages" 2> /dev/null || cp -a "$stages" "$work/inputs/stages" || exit 5

# Write the job
quoted() {
  first=1
  for word in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$word"
    first=0
  done
}
cd "$work"
# shellcheck disable=SC2086
{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files: [$(quoted $(for lib in $libs; do echo "inputs/$(basename "$lib")"; done))]"
  echo "mode: replace"
  # The reference holds x where a case has no default, which synthesis may fill either way
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$(quoted $EQCHECK_CLOCKS)]"
  echo "constants: {$EQCHECK_CONSTANTS}"
  echo "reset: {$EQCHECK_RESET}"
  echo "reset_cycles: $EQCHECK_RESET_CYCLES"
  echo "hints: ['inputs/stages']"
  echo "budget_wall_s: $EQCHECK_BUDGET"
  echo "threads: $EQCHECK_THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Prove, and keep eqcheck's exit code
echo "eqcheck: proving in $work (budget ${EQCHECK_BUDGET} s, $EQCHECK_THREADS threads)"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
exit $status
