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

# lock, design files, bench, coverage and mutants at both levels
signoff lock
signoff run signoff/bnd_carrier.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/carrier_function"
signoff run signoff/bnd_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/top_function"

# Release 1.3's patched top: its bench on the patched copy of the sources,
# on two threads beside the steps below. Coverage and mutants of the patched
# top run in make signoff.
make eco-sources
signoff run signoff/bnd_top_eco.toml -j 2 --only lock,design,bench --out "$out/top_eco_function" \
  > "$out/top_eco_function.log" 2>&1 &
eco_bench=$!

# four-state reset check and its self-test
make xreset xreset-selftest

# partition flow through global placement
make carrier-place NUM_CORES="$jobs"
make carrier-check
make carrier-targets
make targets-selftest

# constraints and taps before routing
signoff run signoff/bnd_carrier.toml -j "$jobs" --early build/flow/bnd_carrier/3_place.odb
make top-synth CARRIER_DB=build/flow/bnd_carrier/3_place.odb CARRIER_SPEF=
signoff run signoff/bnd_top.toml -j "$jobs" --early build/flow/bnd_top/1_synth.v

eco_status=0
wait $eco_bench || eco_status=$?
cat "$out/top_eco_function.log"
[ $eco_status -eq 0 ]

echo "CI PASS"
