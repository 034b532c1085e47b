#!/bin/bash
# Target check against broken copies of the placed partition
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/check/selftest}
database=${SELFTEST_DB:-build/flow/bnd_carrier/3_place.odb}
openroad=${OPENROAD:-openroad}
threads=${CHECK_THREADS:-2}
config=flow/bnd_carrier/config.mk
targets=flow/targets/bnd_carrier.tcl

rm -rf "$work"
mkdir -p "$work"
if [ ! -r "$database" ]; then
  echo "FAIL selftest: $database is missing"
  exit 1
fi

# Every case starts from one snapshot, so a rebuild during the run can't mix databases.
cp "$database" "$work/clean.odb"
failures=0

run_check() {
  local name=$1 db=$2 flow_config=$3 target_file=$4
  TARGETS_DB=$db TARGETS_CONFIG=$flow_config TARGETS_FILE=$target_file \
    "$openroad" -exit -no_init -threads "$threads" flow/scripts/check_targets.tcl \
    > "$work/$name.log" 2>&1
}

expect_failure() {
  local name=$1 item=$2 db=$3 flow_config=${4:-$config} target_file=${5:-$targets}
  run_check "$name" "$db" "$flow_config" "$target_file"
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "^$item .* FAIL$" "$work/$name.log"; then
    echo "PASS $name: checker exit $status, $item FAIL"
  else
    echo "FAIL $name: checker exit $status, no $item FAIL (see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

break_copy() {
  local fault=$1
  if FAULT=$fault SOURCE_DB=$work/clean.odb BROKEN_DB=$work/$fault.odb \
      PADDING_MASTERS_FILE=flow/generated/padding_masters.txt \
      "$openroad" -exit -no_init -threads "$threads" tests/check_targets/break.tcl \
      > "$work/$fault.break.log" 2>&1 && [ -s "$work/$fault.odb" ]; then
    return 0
  fi
  echo "FAIL $fault: the broken copy was not written (see $work/$fault.break.log)"
  failures=$((failures + 1))
  return 1
}

# Clean copy
if run_check clean "$work/clean.odb" $config $targets; then
  echo "PASS clean: checker exit 0"
else
  echo "FAIL clean: checker exit $? (see $work/clean.log)"
  failures=$((failures + 1))
fi

# Stitched chains, as the flow will leave them
if break_copy chains_stitched; then
  if run_check chains_stitched "$work/chains_stitched.odb" $config $targets \
      && grep -Eq "^scan_chains .* PASS$" "$work/chains_stitched.log"; then
    echo "PASS chains_stitched: checker exit 0, scan_chains PASS"
  else
    echo "FAIL chains_stitched: the stitched copy did not pass (see $work/chains_stitched.log)"
    failures=$((failures + 1))
  fi
fi

# Database faults
for case in pin_on_west_edge:pins_east bank_rotated:orientation banks_swapped:macro_row \
    core_shrunk:utilization cell_in_halo:cells_in_halo padding_crowded:padding_sites \
    non_scan_flop:scan_flops spare_flop_enabled:spare_flops chain_missing:scan_chains chain_cut:scan_chains empty_design:placed; do
  fault=${case%%:*}
  item=${case##*:}
  if break_copy "$fault"; then
    expect_failure "$fault" "$item" "$work/$fault.odb"
  fi
done

# Setting faults
cat > "$work/routing_m7.mk" <<MAKE
include $PWD/$config
export MAX_ROUTING_LAYER = M7
MAKE
expect_failure routing_m7 max_routing_layer "$work/clean.odb" "$work/routing_m7.mk"

cat > "$work/misspelt.tcl" <<TCL
source $PWD/$targets
set scan_unstiched_accepted 0
TCL
expect_failure misspelt targets "$work/clean.odb" $config "$work/misspelt.tcl"

# Missing input
expect_failure missing_database input "$work/absent.odb"

if [ $failures -ne 0 ]; then
  echo "targets-selftest: $failures cases failed"
  exit 1
fi
echo "targets-selftest: every broken copy failed and the clean copy passed"
