#!/bin/bash
# Target check against broken copies of the placed partition, or of the top's
# final database after its metal-only ECO when SELFTEST_ECO_DB names it
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/check/selftest}
database=${SELFTEST_DB:-build/flow/bnd_carrier/3_place.odb}
openroad=${OPENROAD:-openroad}
threads=${CHECK_THREADS:-2}
config=flow/bnd_carrier/config.mk
targets=flow/targets/bnd_carrier.tcl
eco_patch=${SELFTEST_ECO_PATCH:-eco/bnd_top.eco}
if [ -n "${SELFTEST_ECO_DB:-}" ]; then
  database=$SELFTEST_ECO_DB
  config=flow/bnd_top/config.mk
  targets=flow/targets/bnd_top.tcl
  export TARGETS_STAGE=final TARGETS_PATCH=$eco_patch
fi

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
      PADDING_MASTERS_FILE=flow/generated/padding_masters.txt ECO_PATCH=$eco_patch \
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

# ECO cases
# A used spare flop may sit on its chain or off every chain with SI and SE
# tied. An unused one must stay tied, and a used one needs a driven D.
if [ -n "${SELFTEST_ECO_DB:-}" ]; then
  if grep -q "^spare_link .* on chain .* INFO$" "$work/clean.log" \
      && grep -Eq "^spare_flops .* 1 used by the patch, [0-9]+ with D, SI and SE tied low PASS$" "$work/clean.log"; then
    echo "PASS clean_links: the used spare flop is on its chain"
  else
    echo "FAIL clean_links: no spare_link on a chain or no used spare counted (see $work/clean.log)"
    failures=$((failures + 1))
  fi
  if break_copy eco_spare_unlinked_tied; then
    if run_check eco_spare_unlinked_tied "$work/eco_spare_unlinked_tied.odb" $config $targets \
        && grep -q "^spare_link .* off every chain, D, SI, SE, CLK and QN stuck-at faults untested *PASS$" \
          "$work/eco_spare_unlinked_tied.log"; then
      echo "PASS eco_spare_unlinked_tied: checker exit 0, the spare is named off every chain"
    else
      echo "FAIL eco_spare_unlinked_tied: the tied, unlinked spare did not pass (see $work/eco_spare_unlinked_tied.log)"
      failures=$((failures + 1))
    fi
  fi
  for case in eco_spare_untied:spare_flops eco_spare_d_tied:spare_flops eco_chain_cut:scan_chains \
      eco_spare_unlinked_enabled:spare_link; do
    fault=${case%%:*}
    item=${case##*:}
    if break_copy "$fault"; then
      expect_failure "$fault" "$item" "$work/$fault.odb"
    fi
  done
  TARGETS_PATCH=$work/absent.eco expect_failure patch_missing input "$work/clean.odb"

  # The ECO's chain file, traced from each scan_in and held to the base chains
  base_chains=${SELFTEST_BASE_CHAINS:-build/flow/bnd_top/scan_chains.txt}
  trace_chains() {
    local name=$1 db=$2 patch=$3 expected=$4
    ECO_DB=$db ECO_PATCH=$patch BASE_CHAINS=$base_chains CHAINS_OUT=$work/$name.chains.txt \
      "$openroad" -exit -no_init -no_splash -threads "$threads" flow/scripts/eco_scan_chains.tcl \
      > "$work/$name.chains.log" 2>&1
    local status=$?
    local seen
    seen=$(grep '^ECO SCAN CHAINS' "$work/$name.chains.log" | tail -1)
    local written=0
    [ -s "$work/$name.chains.txt" ] && written=1
    if [[ $expected == PASS* ]] && [ $status -eq 0 ] && [ $written -eq 1 ] && [[ $seen == "ECO SCAN CHAINS $expected"* ]]; then
      echo "PASS chains_$name: $seen"
    elif [[ $expected != PASS* ]] && [ $status -ne 0 ] && [ $written -eq 0 ] \
        && grep -Eq "^ECO SCAN CHAINS FAIL: .*$expected" "$work/$name.chains.log"; then
      echo "PASS chains_$name: exit $status, $seen"
    else
      echo "FAIL chains_$name: exit $status, file written $written, $seen (wanted $expected)"
      failures=$((failures + 1))
    fi
  }
  trace_chains clean "$work/clean.odb" "$eco_patch" PASS
  spare_chain=$(awk '$1 == "flop" && $4 ~ /^spare_g/ { chain = $2 } END { print chain }' "$work/clean.chains.txt")
  if [ -n "$spare_chain" ] && [ "$(grep -c "^flop $spare_chain " "$work/clean.chains.txt")" -eq \
      $(($(grep -c "^flop $spare_chain " "$base_chains") + 1)) ]; then
    echo "PASS chains_clean_length: chain $spare_chain gains the spare flop alone"
  else
    echo "FAIL chains_clean_length: no chain gains exactly one spare flop (see $work/clean.chains.txt)"
    failures=$((failures + 1))
  fi
  grep -vE '^use spare_g[0-9]+_flop$' "$eco_patch" > "$work/patch_without_flop.eco"
  trace_chains spare_unused "$work/clean.odb" "$work/patch_without_flop.eco" "but the patch does not use it"
  trace_chains chain_cut "$work/eco_chain_cut.odb" "$eco_patch" "is broken"
  for case in eco_spare_on_hclk:"crosses clocks" eco_spare_other_leaf:"is on clock leaf" eco_flop_bypassed:"lost 1 flops"; do
    fault=${case%%:*}
    if break_copy "$fault"; then
      trace_chains "$fault" "$work/$fault.odb" "$eco_patch" "${case#*:}"
    fi
  done
  trace_chains spare_off_chain "$work/eco_spare_unlinked_tied.odb" "$eco_patch" PASS
  if ! grep -q "off every chain" "$work/spare_off_chain.chains.log"; then
    echo "FAIL chains_spare_off_chain: the unlinked spare is not named (see $work/spare_off_chain.chains.log)"
    failures=$((failures + 1))
  fi
  if [ $failures -ne 0 ]; then
    echo "targets-selftest: $failures cases failed"
    exit 1
  fi
  echo "targets-selftest: every broken copy of the ECO's top failed and the clean copy passed"
  exit 0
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
