#!/usr/bin/env bash
# Bad inputs for the ECO path check, each of which must fail for its own reason
set -u

work=${ECO_PATHS_WORK:?}
make_command=${MAKE:-make}
makefile=${ECO_PATHS_MAKEFILE:?}
netlist=${ECO_PATHS_NETLIST:?}
spef=${ECO_PATHS_SPEF:?}
base_netlist=${ECO_PATHS_BASE_NETLIST:?}
path_list=${ECO_PATHS_LIST:?}
sdc=${ECO_PATHS_SDC:?}
threads=${ECO_PATHS_THREADS:-4}

# One session, the patched top in func mode at SS. The sign-off extraction is
# never read here, so that each case gets exactly its own SPEF.
check="$make_command --no-print-directory -f $makefile ECO_PATHS_SESSIONS=eco_func_ss ECO_PATHS_THREADS=1 \
  ECO_PATHS_SIGNOFF_eco=$work/none ECO_PATHS_NETLIST_eco=$netlist ECO_PATHS_SPEF_eco=$spef"
rm -rf "$work"
mkdir -p "$work"
report=$work/selftest.rpt
: > "$report"
failures=0

note() {
  echo "$1" | tee -a "$report"
}

# Bad inputs
# The new register's output net loses its parasitics, a listed endpoint
# names a register that does not exist, the list loses the scan path out of
# the new register, and the clock is cut to 300 ps.
net=u_regs/drain_dropped_n
index=$(awk -v name="$net" '$2 == name && $1 ~ /^\*[0-9]+$/ {print $1; exit}' "$spef")
if [ -n "$index" ]; then
  awk -v key="$index" '$1 == "*D_NET" {skip = ($2 == key)} !skip {print} skip && $1 == "*END" {skip = 0}' \
    "$spef" > "$work/stripped.spef"
else
  awk -v key="$net" '$1 == "*D_NET" {skip = ($2 == key)} !skip {print} skip && $1 == "*END" {skip = 0}' \
    "$spef" > "$work/stripped.spef"
fi
head -c $(( $(wc -c < "$spef") / 2 )) "$spef" > "$work/truncated.spef"
sed '/^drain_read /s/acc_rdata\[8\]/acc_rdata[40]/' "$path_list" > "$work/missing.txt"
grep -v '^drain_scan_out ' "$path_list" > "$work/unlisted.txt"
sed 's/^create_clock -name clk -period 1111 /create_clock -name clk -period 300 /' "$sdc" > "$work/tight.sdc"
made=1
[ "$(diff "$spef" "$work/stripped.spef" | grep -c '^<')" -gt 3 ] || made=0
[ "$(diff "$path_list" "$work/missing.txt" | grep -c '^>')" = 1 ] || made=0
[ "$(diff "$path_list" "$work/unlisted.txt" | grep -c '^<')" = 1 ] || made=0
cmp -s "$sdc" "$work/tight.sdc" && made=0
if [ "$made" = 0 ]; then
  note "selftest: FAIL, a bad input could not be made"
  exit 1
fi

# Run one case, which must fail with the pattern in its output
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  if $check eco-paths ECO_PATHS_WORK="$work/$name" "$@" > "$log" 2>&1; then
    note "selftest $name: FAIL, the check passed ($log)"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    note "selftest $name: FAIL, it failed without '$pattern' ($log)"
    failures=$((failures + 1))
  else
    note "selftest $name: failed as expected: $(grep -m1 -- "$pattern" "$log")"
  fi
}

# The unmodified inputs must pass, or the cases below show nothing.
if ! $check eco-paths ECO_PATHS_WORK="$work/baseline" > "$work/baseline.log" 2>&1; then
  note "selftest: FAIL, the unmodified inputs fail ($work/baseline.log)"
  exit 1
fi
note "selftest baseline: $(tail -1 "$work/baseline.log")"

# The cases run beside each other, and each adds its line to the report.
pids=()
start_case() {
  expect_failure "$@" > /dev/null &
  pids+=($!)
  if [ "${#pids[@]}" -ge "$threads" ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
}
start_case stripped_spef "no parasitics on" ECO_PATHS_SPEF_eco="$work/stripped.spef"
start_case truncated_spef "cannot be read" ECO_PATHS_SPEF_eco="$work/truncated.spef"
start_case missing_endpoint "pin not found: u_regs/acc_rdata\[40\]" ECO_PATHS_LIST="$work/missing.txt"
start_case unlisted_endpoint "remainder\[2\]\[17\]\$_DFFE_PP_/SI is reached by the patch and not listed" \
  ECO_PATHS_LIST="$work/unlisted.txt"
start_case negative_slack "setup slack -" ECO_PATHS_SDC_func="$work/tight.sdc"
start_case unpatched "no timed path" ECO_PATHS_NETLIST_eco="$base_netlist"
for pid in "${pids[@]}"; do
  wait "$pid"
done

grep -v "^selftest baseline" "$report"
failures=$(grep -c "^selftest [a-z_]*: FAIL" "$report")
cases=$(grep -c "^selftest [a-z_]*: failed as expected" "$report")
if [ "$failures" -eq 0 ] && [ "$cases" -eq 6 ]; then
  note "eco-paths-selftest: PASS, every bad input failed its check"
else
  note "eco-paths-selftest: FAIL, $failures cases did not fail as expected, $cases of 6 did"
  exit 1
fi
