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

# Sign-off
# Release 1.3's patch reads only the top's final database, so its synthesis,
# spare connections and sign-off run beside the base top's sign-off, each on
# half the threads.
half=$(((jobs + 1) / 2))
step signoff_top signoff run signoff/bnd_top.toml -j "$half" > build/signoff/signoff_top.log 2>&1 &
top_signoff=$!
step top_eco make top-metal-eco TOP_NUM_CORES="$half"
step signoff_top_eco signoff run signoff/bnd_top_eco.toml -j "$half"
wait $top_signoff
cat build/signoff/signoff_top.log

# Own checks on the final databases and netlists, release 1.2's levels first
step scan_shift make scansim
step reset_x make xreset xreset-netlist
step flat_timing make flat-timing
step clock_tree make clock-tree
step manufacturability make manufacturability
step spares make spares
step shares make shares

# The same on the patched top
step eco_scan_shift make scansim-eco
step eco_scan_targets make top-targets-eco
step eco_reset_x make xreset-netlist-eco
step eco_flat_timing make flat-timing-eco
step eco_clock_tree make clock-tree-eco
step eco_paths make eco-paths
step eco_manufacturability make manufacturability REPORT_WORK=build/report_eco \
  REPORT_TOP_DB=build/flow/bnd_top_metal_eco/6_final.odb
step eco_spares make spares-eco

failures=$(grep -c ' FAIL ' "$summary.new")
printf '%-24s %s %5d s\n' total "$([ $failures -eq 0 ] && echo PASS || echo "FAIL ($failures)")" $SECONDS \
  | tee -a "$summary.new"
mv "$summary.new" "$summary"
[ $failures -eq 0 ]
