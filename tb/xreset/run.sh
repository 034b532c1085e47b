#!/bin/bash
# Compile and run one four-state reset bench in Icarus Verilog
set -uo pipefail

work=$1
bench=$2
shift 2
mkdir -p "$work"

if ! ${IVERILOG:-iverilog} -g2012 -o "$work/sim.vvp" -s "$bench" "$@" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "xreset: $bench does not compile, see $work/compile.log"
  exit 1
fi

start=$(date +%s)
timeout "${XRESET_TIMEOUT:-900}" ${VVP:-vvp} -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^XRESET FAIL|^xreset " "$work/sim.log"
if [ "$status" -ne 0 ] || ! grep -q "^xreset .* PASS: " "$work/sim.log"; then
  echo "xreset: $bench failed after $seconds s (status $status), see $work/sim.log"
  exit 1
fi
echo "xreset: $bench passed in $seconds s"
