#!/usr/bin/env bash
# Bad inputs for the flat checks of the patched top, each of which must fail
set -u

work=${FLAT_WORK:?}
make_command=${MAKE:-make}
makefile=${FLAT_MAKEFILE:?}
netlist=${FLAT_ECO_TOP_NETLIST:?}
spef=${FLAT_ECO_TOP_SPEF:?}
patch=${FLAT_ECO_PATCH:?}
flat="$make_command --no-print-directory -f $makefile FLAT_SESSIONS=func_ss FLAT_THREADS=1"
rm -rf "$work"
mkdir -p "$work"
report=$work/selftest.rpt
: > "$report"
failures=0

note() {
  echo "$1" | tee -a "$report"
}

expect_failure() {
  local name=$1 pattern=$2 goal=$3
  shift 3
  local log=$work/$name.log
  if $flat "$goal" "$@" > "$log" 2>&1; then
    note "selftest $name: FAIL, the check passed ($log)"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    note "selftest $name: FAIL, it failed without '$pattern' ($log)"
    failures=$((failures + 1))
  else
    note "selftest $name: failed as expected: $(grep -m1 -- "$pattern" "$log")"
  fi
}

# The first spare flop that the patch uses loses its clock.
flop=$(sed -n 's/^use \(spare_g[0-9]*_flop\)$/\1/p' "$patch" | head -1)
if [ -n "$flop" ]; then
  FLOP=$flop perl -0pe 's{( \Q$ENV{FLOP}\E \(.*?\);)}{my $cell = $1; $cell =~ s/\.CLK\([^()]*\)/.CLK()/; $cell}se' \
    "$netlist" > "$work/unclocked.v"
fi
if [ -z "$flop" ] || [ "$(diff "$netlist" "$work/unclocked.v" | grep -c '^>')" != 1 ]; then
  note "selftest: FAIL, a bad input could not be made"
  exit 1
fi

expect_failure missing_spef "missing input FLAT_TOP_SPEF" flat-timing-eco \
  FLAT_ECO_WORK="$work/missing" FLAT_ECO_TOP_SPEF="$work/missing/none.spef"

# One session on the unclocked netlist, judged by both targets
if ! $flat flat-sessions FLAT_WORK="$work/unclocked" FLAT_TOP_NETLIST="$work/unclocked.v" \
    FLAT_TOP_SPEF="$spef" > "$work/unclocked_sessions.log" 2>&1; then
  note "selftest: FAIL, the session on the unclocked netlist could not run ($work/unclocked_sessions.log)"
  exit 1
fi
expect_failure unclocked_clock "register or macro clock pins reached by no clock" clock-tree-eco \
  FLAT_JUDGE_ONLY=1 FLAT_ECO_WORK="$work/unclocked"
expect_failure unclocked_timing "untimed pins outside the expected list" flat-timing-eco \
  FLAT_JUDGE_ONLY=1 FLAT_ECO_WORK="$work/unclocked"
if ! grep -q "$flop/CLK" "$work/unclocked/func_ss/clock.rpt"; then
  note "selftest unclocked_clock: FAIL, $flop/CLK is not among the unclocked pins"
  failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
  note "flat-selftest-eco: PASS, every bad input failed its check"
else
  note "flat-selftest-eco: FAIL, $failures cases did not fail as expected"
  exit 1
fi
