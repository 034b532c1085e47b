#!/usr/bin/env bash
# Bad inputs for the flat checks, each of which must fail for its own reason
set -u

work=${FLAT_WORK:?}
make_command=${MAKE:-make}
top_netlist=${FLAT_TOP_NETLIST:?}
sdc=${FLAT_SDC:?}
threads=${FLAT_THREADS:-4}
flat="$make_command --no-print-directory -f Makefile.flat FLAT_SESSIONS=func_ss FLAT_THREADS=1"
rm -rf "$work"
mkdir -p "$work"
report=$work/selftest.rpt
: > "$report"
failures=0

note() {
  echo "$1" | tee -a "$report"
}

# Run a make goal that must fail, and look for the reason in its output. The
# same reason in the unmodified run's output is noted, because the case then
# shows only that the check can fail, not that this input made it fail.
expect_failure() {
  local name=$1 pattern=$2 baseline_pattern=$3 goal=$4
  shift 4
  local log=$work/$name.log
  local baseline_note=""
  if [ -n "$baseline_pattern" ] && grep -q -- "$baseline_pattern" "$work/baseline_$goal.log"; then
    baseline_note=" (the unmodified input fails the same way)"
  fi
  if $flat "$goal" "$@" > "$log" 2>&1; then
    note "selftest $name: FAIL, the check passed ($log)"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    note "selftest $name: FAIL, it failed without '$pattern' ($log)"
    failures=$((failures + 1))
  else
    note "selftest $name: failed as expected$baseline_note: $(grep -m1 -- "$pattern" "$log")"
  fi
}

# Bad constraints and netlist
# The clock is cut at the clk pin of u_carrier2 only, so its four
# partitions share one netlist and three keep their clock.
sed -e 's/^create_clock -name clk -period 1111 /create_clock -name clk -period 300 /' \
  -e 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 400 /' "$sdc" > "$work/tight.sdc"
grep -v 'get_ports wt_ready' "$sdc" > "$work/loose.sdc"
echo 'set_max_transition -clock_path 20 [all_clocks]' >> "$work/loose.sdc"
perl -0pe 's/(bnd_carrier u_carrier2 \(.*?)\.clk\([^)]*\)/$1.clk()/s' "$top_netlist" > "$work/cut_bnd_top.v"
if cmp -s "$top_netlist" "$work/cut_bnd_top.v" || cmp -s "$sdc" "$work/tight.sdc" || cmp -s "$sdc" "$work/loose.sdc"; then
  note "selftest: FAIL, a bad input could not be made"
  exit 1
fi

# Missing input
expect_failure missing "missing input FLAT_TOP_SPEF" "" flat-timing \
  FLAT_WORK="$work/missing" FLAT_TOP_SPEF="$work/missing/none.spef"

# Sessions on the unmodified and the bad inputs, at the slow corner in func mode
pids=()
for name in baseline tight loose cut; do
  case $name in
    baseline) inputs=() ;;
    tight) inputs=(FLAT_SDC_func="$work/tight.sdc") ;;
    loose) inputs=(FLAT_SDC_func="$work/loose.sdc") ;;
    cut) inputs=(FLAT_TOP_NETLIST="$work/cut_bnd_top.v") ;;
  esac
  $flat flat-sessions FLAT_WORK="$work/$name" "${inputs[@]}" > "$work/${name}_sessions.log" 2>&1 &
  pids+=($!)
  if [ "${#pids[@]}" -ge "$threads" ]; then
    wait "${pids[0]}" || { note "selftest: FAIL, a session could not run (see $work/*_sessions.log)"; failures=$((failures + 1)); }
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || { note "selftest: FAIL, a session could not run (see $work/*_sessions.log)"; failures=$((failures + 1)); }
done
$flat flat-timing FLAT_JUDGE_ONLY=1 FLAT_WORK="$work/baseline" > "$work/baseline_flat-timing.log" 2>&1
$flat clock-tree FLAT_JUDGE_ONLY=1 FLAT_WORK="$work/baseline" > "$work/baseline_clock-tree.log" 2>&1

# Judgements on the sessions above
judge="FLAT_JUDGE_ONLY=1"
expect_failure setup "setup slack" "setup slack" flat-timing $judge FLAT_WORK="$work/tight"
expect_failure hold "hold slack" "hold slack" flat-timing $judge FLAT_WORK="$work/tight"
expect_failure unconstrained "untimed pins outside the expected list" "untimed pins" flat-timing $judge \
  FLAT_WORK="$work/loose"
expect_failure clock_slew "over the SDC's clock-path slew limit" "over the SDC's clock-path slew limit" clock-tree $judge FLAT_WORK="$work/loose"
expect_failure skew "skew .* over 1 ps" "skew .* over" clock-tree $judge FLAT_WORK="$work/baseline" FLAT_SKEW_TARGET=1
expect_failure insertion "insertion .* over 1 ps" "insertion .* over" clock-tree $judge FLAT_WORK="$work/baseline" \
  FLAT_INSERTION_TARGET=1
expect_failure cut_clock "reaches no register in u_carrier2" "reaches no register in" clock-tree $judge \
  FLAT_WORK="$work/cut"
expect_failure cut_untimed "untimed pins outside the expected list" "untimed pins" flat-timing $judge \
  FLAT_WORK="$work/cut"

if [ "$failures" -eq 0 ]; then
  note "flat-selftest: PASS, every bad input failed its check"
else
  note "flat-selftest: FAIL, $failures cases did not fail as expected"
  exit 1
fi
