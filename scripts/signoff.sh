#!/bin/bash
# Both levels to GDS, then sign-off and the project's own checks on the results
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
summary=build/signoff/make_signoff.txt
mkdir -p build/signoff
: > "$summary.new"
failures=0

# Each step runs even when an earlier one failed, so that one run lists every miss.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    result=PASS
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  printf '%-24s %s %5d s\n' "$name" "$result" $((SECONDS - start)) | tee -a "$summary.new"
}

# Layout
# The partition's sign-off reads only its own final database, so it runs
# beside the top's layout on half the threads.
step carrier_gds make carrier-gds NUM_CORES="$jobs"
step signoff_carrier signoff run signoff/bnd_carrier.toml -j $(((jobs + 1) / 2)) \
  > build/signoff/signoff_carrier.log 2>&1 &
carrier_signoff=$!
step top_gds make top-gds TOP_NUM_CORES="$jobs"
wait $carrier_signoff
cat build/signoff/signoff_carrier.log

# Sign-off of the top
step signoff_top signoff run signoff/bnd_top.toml -j "$jobs"

# Own checks on the final databases and netlists
step scan_shift make scansim
step reset_x make xreset xreset-netlist
step flat_timing make flat-timing
step clock_tree make clock-tree
step manufacturability make manufacturability
step spares make spares
step shares make shares

failures=$(grep -c ' FAIL ' "$summary.new")
printf '%-24s %s %5d s\n' total "$([ $failures -eq 0 ] && echo PASS || echo "FAIL ($failures)")" $SECONDS \
  | tee -a "$summary.new"
mv "$summary.new" "$summary"
[ $failures -eq 0 ]
