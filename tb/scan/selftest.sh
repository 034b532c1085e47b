#!/usr/bin/env bash
# Broken copies of the partition's netlist and chain report must each fail the
# scan shift simulation for the reason given, and the originals must pass.
# selftest.sh WORK NETLIST REPORT
# selftest.sh --eco WORK NETLIST REPORT ECO_NETLIST ECO_REPORT PATCH TOP_NETLIST TOP_REPORT
set -uo pipefail

eco=0
if [[ ${1:-} == --eco ]]; then
  eco=1
  shift
fi
work=$1
netlist=$2
report=$3

script_dir=$(dirname "$0")
python=${PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"

# Outcome of one run against the expected last SCANSIM line and an optional
# line that must also be there
judge() {
  local name=$1 status=$2 expected=$3 also=${4:-}
  if [[ $expected == "SCANSIM PASS"* ]]; then
    [[ $status -eq 0 ]] && grep -qE "^$expected" "$work/$name.log"
  else
    [[ $status -ne 0 ]] && grep -qE "^$expected" "$work/$name.log"
  fi
  local outcome=$?
  if [[ $outcome -eq 0 && -n $also ]]; then
    grep -qE "^$also" "$work/$name.log"
    outcome=$?
  fi
  local seen
  seen=$(grep -E '^SCANSIM' "$work/$name.log" | tail -1)
  local chains
  chains=$(grep -cE '^chain .* FAIL$' "$work/$name.log")
  if [[ $outcome -eq 0 ]]; then
    printf '%-16s as expected   %s (%s chain lines FAIL)\n' "$name" "$seen" "$chains"
  else
    printf '%-16s NOT AS EXPECTED %s (wanted %s %s)\n' "$name" "$seen" "$expected" "$also"
    failures=$((failures + 1))
  fi
}

# Metal-only ECO of the top
# A used spare flop is a logic flop: linked, it must be on the chain file and
# shift, and left off every chain it is named with its untested faults.
if [[ $eco -eq 1 ]]; then
  eco_netlist=$4
  eco_report=$5
  patch=$6
  top_netlist=$7
  top_report=$8

  "$python" "$script_dir/scan_chains.py" mutate --case unlink_spare --netlist "$eco_netlist" \
    --report "$eco_report" --output "$work/netlist_unlinked.v" || exit 1

  # The spare's flop line leaves the chain file, and the chain's length and
  # later indices follow, so only the shift can show the fault.
  awk 'NR == FNR { if ($1 == "flop" && $4 ~ /^spare_g/) { chain = $2; index_out = $3 }; next }
       $1 == "chain" && $2 == chain { $4 = $4 - 1 }
       $1 == "flop" && $2 == chain && $3 == index_out { next }
       $1 == "flop" && $2 == chain && $3 > index_out { $3 = $3 - 1 }
       { print }' "$eco_report" "$eco_report" > "$work/report_without_spare.txt"
  grep -vE '^use spare_g[0-9]+_flop$' "$patch" > "$work/patch_without_flop.eco"

  # case, netlist, report, patch, expected outcome, line that must also be there
  cases=(
    "eco_original|$eco_netlist|$eco_report|$patch|SCANSIM PASS|spare_g[0-9]+_flop: on chain [0-9]+ between .* \(chain [0-9]+ PASS\)$"
    "eco_spare_unlinked|$work/netlist_unlinked.v|$eco_report|$patch|SCANSIM FAIL: 1 of 20 chains failed|"
    "eco_report_no_spare|$eco_netlist|$work/report_without_spare.txt|$patch|SCANSIM FAIL: 1 of 20 chains failed|"
    "eco_spare_unused|$eco_netlist|$eco_report|$work/patch_without_flop.eco|SCANSIM FAIL: .*is not a scan flop of the netlist|"
    "eco_spare_off_chain|$top_netlist|$top_report|$patch|SCANSIM PASS|spare_g[0-9]+_flop: off every chain, untested faults: D, SI, SE, CLK and QN"
  )
  failures=0
  for entry in "${cases[@]}"; do
    IFS='|' read -r name case_netlist case_report case_patch expected also <<< "$entry"
    SCANSIM_PATCH=$case_patch bash "$script_dir/run.sh" bnd_top "$work/$name" "$netlist" "$report" \
      "$case_netlist" "$case_report" > "$work/$name.log" 2>&1
    status=$?
    rm -rf "$work/$name/obj"
    judge "$name" $status "$expected" "$also"
  done
  if [[ $failures -ne 0 ]]; then
    echo "SCANSIM SELFTEST FAIL: $failures of ${#cases[@]} cases"
    exit 1
  fi
  echo "SCANSIM SELFTEST PASS: ${#cases[@]} cases"
  exit 0
fi

# Broken inputs
for defect in swap break unstitch drivers; do
  "$python" "$script_dir/scan_chains.py" mutate --case "$defect" --netlist "$netlist" --report "$report" \
    --output "$work/netlist_$defect.v" || exit 1
done
grep -v '^flop 0 5 ' "$report" > "$work/report_dropped.txt"
{ cat "$report"; echo "chain summary"; } > "$work/report_unparsed.txt"

# The last flop of chain 0 leaves the report, with the length and the last
# name changed to match, so only the flop count of the netlist disagrees.
awk 'NR == FNR { if ($1 == "flop" && $2 == 0) { last = $3; name[$3] = $4 }; next }
     $1 == "chain" && $2 == 0 { $4 = $4 - 1; $6 = name[last - 1] }
     !($1 == "flop" && $2 == 0 && $3 == last) { print }' "$report" "$report" > "$work/report_short.txt"

# Two flops of chain 0 trade places in the report only, so the shift itself
# passes and only the flop states show the fault.
awk 'NR == FNR { if ($1 == "flop" && $2 == 0) name[$3] = $4; next }
     $1 == "flop" && $2 == 0 && $3 == 10 { $4 = name[20] }
     $1 == "flop" && $2 == 0 && $3 == 20 { $4 = name[10] }
     { print }' "$report" "$report" > "$work/report_order.txt"

# case, netlist, report, expected outcome
cases=(
  "original|$netlist|$report|SCANSIM PASS"
  "swap|$work/netlist_swap.v|$report|SCANSIM FAIL: [0-9]+ of 4 chains failed"
  "break|$work/netlist_break.v|$report|SCANSIM FAIL: [0-9]+ of 4 chains failed"
  "unstitch|$work/netlist_unstitch.v|$report|SCANSIM FAIL: 4 of 4 chains failed"
  "drivers|$work/netlist_drivers.v|$report|SCANSIM FAIL: several drivers on 1 nets"
  "report_dropped|$netlist|$work/report_dropped.txt|SCANSIM FAIL: .*out of sequence"
  "report_unparsed|$netlist|$work/report_unparsed.txt|SCANSIM FAIL: .*unparsed line"
  "report_short|$netlist|$work/report_short.txt|SCANSIM FAIL: .*add up to"
  "report_order|$netlist|$work/report_order.txt|SCANSIM FAIL: 1 of 4 chains failed"
  "netlist_missing|$work/none.v|$report|SCANSIM FAIL: missing netlist"
)

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name case_netlist case_report expected <<< "$entry"
  bash "$script_dir/run.sh" bnd_carrier "$work/$name" "$case_netlist" "$case_report" > "$work/$name.log" 2>&1
  status=$?
  rm -rf "$work/$name/obj"
  judge "$name" $status "$expected"
done

if [[ $failures -ne 0 ]]; then
  echo "SCANSIM SELFTEST FAIL: $failures of ${#cases[@]} cases"
  exit 1
fi
echo "SCANSIM SELFTEST PASS: ${#cases[@]} cases"
