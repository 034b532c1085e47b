#!/usr/bin/env bash
# Scan shift simulation of one level: run.sh LEVEL WORK CARRIER_NETLIST CARRIER_REPORT [TOP_NETLIST TOP_REPORT]
set -euo pipefail

level=$1
work=$2
carrier_netlist=$3
carrier_report=$4
top_netlist=${5:-}
top_report=${6:-}

script_dir=$(dirname "$0")
python=${PYTHON:-python3}
verilator=${VERILATOR:-verilator}
threads=${SCANSIM_THREADS:-3}
kit_cells=${KIT_CELLS:?KIT_CELLS must name the kit cell models}

rm -rf "$work"
mkdir -p "$work"

# Chains from the reports
prepare=(--level "$level" --work "$work" --carrier-netlist "$carrier_netlist" --carrier-report "$carrier_report")
defines=()
netlists=("$carrier_netlist")
if [[ $level == bnd_top ]]; then
  prepare+=(--top-netlist "$top_netlist" --top-report "$top_report")
  # Spares that a metal-only ECO patch uses are logic flops
  if [[ -n ${SCANSIM_PATCH:-} ]]; then
    prepare+=(--patch "$SCANSIM_PATCH")
  fi
  defines+=(+define+SCAN_TOP)
  netlists+=("$top_netlist")
fi
"$python" "$script_dir/scan_chains.py" prepare "${prepare[@]}"

# Build
# Lint and style warnings are left out, except for a net with several
# drivers. The Verilog writer gives a net the name of a port that it no longer
# reaches, and the netlist then drives that port twice.
start=$SECONDS
"$verilator" --binary --timing -j "$threads" --top-module scan_tb -Mdir "$work/obj" -o scan_tb \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wwarn-MULTIDRIVEN \
  --x-assign unique --x-initial unique \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +incdir+"$work" "${defines[@]}" \
  "$kit_cells" "$script_dir/icg_cells.sv" "$script_dir/macro_stubs.sv" "${netlists[@]}" \
  "$script_dir/scan_tb.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "SCANSIM FAIL: build of $level failed, see $work/build.log"
  exit 1
}
echo "$level: build $((SECONDS - start)) s"

# Shift, with every flop starting from a random state
start=$SECONDS
"$work/obj/scan_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$work/sim.log" 2>&1 || {
  tail -20 "$work/sim.log"
  echo "SCANSIM FAIL: simulation of $level failed, see $work/sim.log"
  exit 1
}
echo "$level: shift $((SECONDS - start)) s"

status=0
"$python" "$script_dir/scan_chains.py" evaluate --level "$level" --work "$work" || status=1

# The testbench's own copy of a driven port is reported as well
drivers=$(grep '^%Warning-MULTIDRIVEN' "$work/build.log" | grep -vc 'scan_tb\.sv' || true)
if [[ $drivers -ne 0 ]]; then
  grep -A8 '^%Warning-MULTIDRIVEN' "$work/build.log" | grep -E '^ *[0-9]+ \| ' | awk '!seen[$0]++' | head -8
  echo "SCANSIM FAIL: several drivers on $drivers nets, see $work/build.log"
  status=1
fi
[[ $status -eq 0 ]] && echo "SCANSIM PASS $level"
exit $status
