#!/bin/bash
# Checks run on every landing
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# reference model
python3 -m pytest -q -p no:cacheprovider tests

# lock, design files, bench, coverage and mutants at both levels, in the
# background beside the steps below. Each run keeps about two of its threads
# busy on average (bench, coverage and mutants of one level run side by side),
# so the two runs and the partition's placement share the machine.
signoff lock
background=()
stop_background() {
  local entry
  for entry in "${background[@]}"; do
    kill "${entry##*:}" 2>/dev/null || true
  done
}
trap stop_background EXIT
run_bg() {
  local name=$1
  shift
  signoff run "$@" --out "$out/$name" > "$out/$name.log" 2>&1 &
  background+=("$name:$!")
}
run_bg carrier_function signoff/bnd_carrier.toml -j "$(( (jobs + 1) / 2 ))" --only lock,design,bench,coverage,mutants
run_bg top_function signoff/bnd_top.toml -j "$(( (jobs + 1) / 2 ))" --only lock,design,bench,coverage,mutants

# the open-visit case with the partition built for 4 classes, in the background
make bench-classes VERILATOR_THREADS=2 > "$out/bench_classes.log" 2>&1 &
background+=("bench_classes:$!")

# four-state reset check and its self-test
make xreset xreset-selftest

# partition flow through global placement
make carrier-place NUM_CORES="$jobs"
make carrier-check
make carrier-targets
make targets-selftest

# constraints and taps before routing
signoff run signoff/bnd_carrier.toml -j "$jobs" --early build/flow/bnd_carrier/3_place.odb
make top-synth-netlist CARRIER_DB=build/flow/bnd_carrier/3_place.odb CARRIER_SPEF=
signoff run signoff/bnd_top.toml -j "$jobs" --early build/flow/bnd_top/1_synth_scan.v

failed=0
for entry in "${background[@]}"; do
  name=${entry%%:*}
  status=0
  wait "${entry##*:}" || status=$?
  cat "$out/$name.log"
  if [ $status -ne 0 ]; then
    echo "CI: $name failed with exit status $status"
    failed=1
  fi
done
background=()
[ $failed -eq 0 ]

echo "CI PASS"
