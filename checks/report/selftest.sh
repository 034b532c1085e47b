#!/bin/bash
# Report checks against broken copies of the routed databases and of sign-off's
# reports, and of a top after a metal-only ECO when SELFTEST_TOP_ECO_DB names it
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/report/selftest}
carrier_db=${SELFTEST_CARRIER_DB:-build/flow/bnd_carrier/6_final.odb}
top_db=${SELFTEST_TOP_DB:-build/flow/bnd_top/6_final.odb}
top_eco_db=${SELFTEST_TOP_ECO_DB:-}
eco_patch=${SELFTEST_ECO_PATCH:-eco/bnd_top.eco}
openroad=${OPENROAD:-openroad}
threads=${REPORT_THREADS:-2}
padding_list=flow/generated/padding_masters.txt

rm -rf "$work"
mkdir -p "$work"
failures=0

# Every case starts from one snapshot, so a rebuild during the run can't mix databases.
bases=("$carrier_db" "$top_db")
[ -n "$top_eco_db" ] && bases+=("$top_eco_db" "$eco_patch")
for base in "${bases[@]}"; do
  if [ ! -r "$base" ]; then
    echo "FAIL selftest: $base is missing"
    exit 1
  fi
done
cp "$carrier_db" "$work/carrier.odb"
cp "$top_db" "$work/top.odb"
if [ -n "$top_eco_db" ]; then
  cp "$top_eco_db" "$work/top_eco.odb"
  cp "$eco_patch" "$work/patch.eco"
  echo "bases: $carrier_db, $top_db, $top_eco_db with $eco_patch"
else
  echo "bases: $carrier_db, $top_db; no patched top given, so its spare cases are not run"
fi

run_level() {
  local name=$1 script=$2 db=$3 rules=$4 patch=${5:-}
  REPORT_ECO_PATCH=$patch REPORT_DB=$db REPORT_RULES=$rules REPORT_FILE=$work/$name.txt \
    "$openroad" -exit -no_init -threads "$threads" "checks/report/$script.tcl" > "$work/$name.log" 2>&1
}

run_ir() {
  local name=$1 partition=$2 top=$3
  IR_PARTITION_REPORT=$partition IR_TOP_REPORT=$top REPORT_FILE=$work/$name.txt \
    tclsh checks/report/ir_sum.tcl > "$work/$name.log" 2>&1
}

# A failing case must exit non-zero with its item failed. A passing case needs
# only its item passed, because a base that is not final can fail other items.
expect() {
  local name=$1 item=$2 wanted=$3 status=$4
  local line
  line=$(grep -E "^$item " "$work/$name.log" | tail -1)
  if [[ $line == *" $wanted" ]] && { [ "$wanted" = PASS ] || [ "$status" -ne 0 ]; }; then
    echo "PASS $name: exit $status, $item $wanted"
  else
    echo "FAIL $name: exit $status, $item not $wanted (see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

break_copy() {
  local fault=$1 base=$2
  if FAULT=$fault SOURCE_DB=$base SPARE=${SPARE:-} PIN=${PIN:-} TIE_NET=${TIE_NET:-} BROKEN_DB=$work/$fault.odb CLOCK_PORT=clk SPARE_PREFIX=spare_g \
      PADDING_MASTERS_FILE=$padding_list \
      "$openroad" -exit -no_init -threads "$threads" checks/report/break.tcl \
      > "$work/$fault.break.log" 2>&1 && [ -s "$work/$fault.odb" ]; then
    grep "^$fault:" "$work/$fault.break.log"
    return 0
  fi
  echo "FAIL $fault: the broken copy was not written (see $work/$fault.break.log)"
  failures=$((failures + 1))
  return 1
}

# Clean copies
# A base that breaks a rule itself fails here, since it can't show that the
# check passes a clean layout.
run_level carrier_clean manufacturability "$work/carrier.odb" checks/report/bnd_carrier.tcl
status=$?
for item in routed reserved_tracks clock_trunk padding_list padding; do
  expect carrier_clean $item PASS $status
done
run_level carrier_shares shares "$work/carrier.odb" checks/report/bnd_carrier.tcl
expect carrier_shares slvt PASS $?
run_level top_clean manufacturability "$work/top.odb" checks/report/bnd_top.tcl
status=$?
for item in reserved_tracks padding; do
  expect top_clean $item PASS $status
done

# Spare report on the clean copies
spare_items="groups spare_share group_reach padding tie_inputs open_outputs tie_nets flop_clock flop_scan
  dont_touch placement"
for level in carrier top; do
  run_level ${level}_spares spares "$work/$level.odb" checks/report/bnd_$level.tcl
  status=$?
  for item in $spare_items; do
    expect ${level}_spares $item PASS $status
  done
done

# Offending trunk length, in um, from a log's clock_trunk line
below_trunk() {
  grep -E "^clock_trunk " "$work/$1.log" | sed -nE 's/.* stubs, ([0-9.]+) um.*/\1/p'
}

# Database faults
for case in carrier:m7_wire:reserved_tracks:FAIL carrier:clock_on_m2:clock_trunk:FAIL \
    carrier:padding_crowded:padding:FAIL carrier:fill_in_padding:padding:PASS \
    top:reserved_wire:reserved_tracks:FAIL top:free_track_wire:reserved_tracks:PASS \
    top:supply_pad:reserved_tracks:FAIL; do
  IFS=: read -r level fault item wanted <<< "$case"
  rules=checks/report/bnd_$level.tcl
  if break_copy "$fault" "$work/$level.odb"; then
    run_level "$fault" manufacturability "$work/$fault.odb" "$rules"
    expect "$fault" "$item" "$wanted" $?
  fi
done

# The 20 um on M2 must show in the figure too, whatever the clean copy holds.
clean_length=$(below_trunk carrier_clean)
broken_length=$(below_trunk clock_on_m2)
if [ -n "$clean_length" ] && [ -n "$broken_length" ] \
    && awk -v clean="$clean_length" -v broken="$broken_length" 'BEGIN { exit !(broken - clean >= 19.9) }'; then
  echo "PASS clock_on_m2: $clean_length um below M5 in the clean copy, $broken_length um in the broken one"
else
  echo "FAIL clock_on_m2: below-M5 length '$clean_length' um clean, '$broken_length' um broken, 20 um added"
  failures=$((failures + 1))
fi
if break_copy slvt_over "$work/carrier.odb"; then
  run_level slvt_over shares "$work/slvt_over.odb" checks/report/bnd_carrier.tcl
  expect slvt_over slvt FAIL $?
fi

# Spare-cell faults
for case in spare_input_open:tie_inputs spare_output_joined:open_outputs spare_group_removed:group_reach \
    spare_flop_on_port:flop_clock spare_loose:placement,dont_touch spare_crowded:padding; do
  IFS=: read -r fault items <<< "$case"
  if break_copy "$fault" "$work/carrier.odb"; then
    run_level "$fault" spares "$work/$fault.odb" checks/report/bnd_carrier.tcl
    status=$?
    for item in ${items//,/ }; do
      expect "$fault" "$item" FAIL $status
    done
  fi
done

# Spare report of the patched top
# The faults take the first used NAND2 or NOR2 of the patch, and the buffer
# of the lowest group that the patch leaves alone.
if [ -n "$top_eco_db" ]; then
run_level top_eco_spares spares "$work/top_eco.odb" checks/report/bnd_top.tcl "$work/patch.eco"
status=$?
for item in patch patch_pins used_inputs used_outputs tie_inputs open_outputs tie_nets flop_scan dont_touch placement; do
  expect top_eco_spares $item PASS $status
done
run_level eco_without_patch spares "$work/top_eco.odb" checks/report/bnd_top.tcl
expect eco_without_patch tie_inputs FAIL $?

used_gate=$(sed -nE 's/^use +(spare_g[0-9]+_(nand2|nor2)_[01]) *$/\1/p' "$work/patch.eco" | head -1)
used_group=$(sed -E 's/^spare_g([0-9]+)_.*/\1/' <<< "$used_gate")
case $used_gate in
  *nand2*) tie_net=spare_g${used_group}_hi ;;
  *) tie_net=spare_g${used_group}_lo ;;
esac
free_buffer=""
for group in $(seq 0 99); do
  if ! grep -qE "^use +spare_g${group}_" "$work/patch.eco"; then
    free_buffer=spare_g${group}_buf
    break
  fi
done
if [ -z "$used_gate" ] || [ -z "$free_buffer" ]; then
  echo "FAIL selftest: $eco_patch uses no NAND2 or NOR2, or every group"
  failures=$((failures + 1))
else
  if SPARE=$used_gate PIN=B TIE_NET=$tie_net break_copy eco_input_tied "$work/top_eco.odb"; then
    run_level eco_input_tied spares "$work/eco_input_tied.odb" checks/report/bnd_top.tcl "$work/patch.eco"
    expect eco_input_tied used_inputs FAIL $?
    cp "$work/patch.eco" "$work/patch_tied.eco"
    echo "connect $used_gate/B $tie_net" >> "$work/patch_tied.eco"
    run_level eco_input_tied_by_patch spares "$work/eco_input_tied.odb" checks/report/bnd_top.tcl "$work/patch_tied.eco"
    status=$?
    expect eco_input_tied_by_patch used_inputs PASS $status
    expect eco_input_tied_by_patch patch_pins PASS $status
  fi
  if SPARE=$used_gate break_copy eco_output_idle "$work/top_eco.odb"; then
    run_level eco_output_idle spares "$work/eco_output_idle.odb" checks/report/bnd_top.tcl "$work/patch.eco"
    expect eco_output_idle used_outputs FAIL $?
  fi
  if SPARE=$free_buffer PIN=A break_copy eco_unused_touched "$work/top_eco.odb"; then
    run_level eco_unused_touched spares "$work/eco_unused_touched.odb" checks/report/bnd_top.tcl "$work/patch.eco"
    expect eco_unused_touched tie_inputs FAIL $?
  fi

  # Patch faults on the patched copy itself
  cp "$work/patch.eco" "$work/patch_unread.eco"
  echo "swap $used_gate/A $used_gate/B" >> "$work/patch_unread.eco"
  run_level eco_patch_unread spares "$work/top_eco.odb" checks/report/bnd_top.tcl "$work/patch_unread.eco"
  expect eco_patch_unread patch FAIL $?
  cp "$work/patch.eco" "$work/patch_outside.eco"
  echo "connect $free_buffer/A $tie_net" >> "$work/patch_outside.eco"
  run_level eco_patch_outside spares "$work/top_eco.odb" checks/report/bnd_top.tcl "$work/patch_outside.eco"
  expect eco_patch_outside patch FAIL $?
  run_level eco_patch_missing spares "$work/top_eco.odb" checks/report/bnd_top.tcl "$work/absent.eco"
  expect eco_patch_missing input FAIL $?
fi
fi

# Rule and input faults
grep -v '^SDFH' $padding_list > "$work/short_list.txt"
cat > "$work/short_list.tcl" <<TCL
source $PWD/checks/report/bnd_carrier.tcl
set padding_masters_file $PWD/$work/short_list.txt
TCL
run_level short_list manufacturability "$work/carrier.odb" "$work/short_list.tcl"
expect short_list padding_list FAIL $?

cat > "$work/no_reach.tcl" <<TCL
source $PWD/checks/report/bnd_carrier.tcl
unset spare_reach_um
TCL
run_level no_reach spares "$work/carrier.odb" "$work/no_reach.tcl"
expect no_reach rules FAIL $?

run_level missing_database manufacturability "$work/absent.odb" checks/report/bnd_carrier.tcl
expect missing_database input FAIL $?
run_level missing_database_shares shares "$work/absent.odb" checks/report/bnd_top.tcl
expect missing_database_shares input FAIL $?
run_level missing_database_spares spares "$work/absent.odb" checks/report/bnd_carrier.tcl
expect missing_database_spares input FAIL $?

# Sign-off reports
write_report() {
  local path=$1 design=$2 percent=$3
  if [ -z "$percent" ]; then
    echo "{\"name\": \"$design\", \"top\": \"$design\", \"figures\": {}, \"checks\": {}}" > "$path"
  else
    echo "{\"name\": \"$design\", \"top\": \"$design\", \"figures\": {\"ir_drop_pct\": $percent}," \
      "\"checks\": {\"ir\": {\"status\": \"pass\", \"figures\": {\"ir_drop_pct\": {\"value\": $percent}}}}}" > "$path"
  fi
}
write_report "$work/partition_ir.json" bnd_carrier 0.8
write_report "$work/top_ir.json" bnd_top 1.6
write_report "$work/top_no_ir.json" bnd_top ""
write_report "$work/top_high_ir.json" bnd_top 2.4

run_ir ir_within "$work/partition_ir.json" "$work/top_ir.json"
expect ir_within ir_sum PASS $?
run_ir ir_over "$work/partition_ir.json" "$work/top_high_ir.json"
expect ir_over ir_sum FAIL $?
run_ir ir_no_figure "$work/partition_ir.json" "$work/top_no_ir.json"
expect ir_no_figure top_ir FAIL $?
run_ir ir_swapped "$work/top_ir.json" "$work/partition_ir.json"
expect ir_swapped partition_ir FAIL $?
run_ir ir_missing "$work/absent.json" "$work/top_ir.json"
expect ir_missing input FAIL $?

if [ $failures -ne 0 ]; then
  echo "report-selftest: $failures cases failed"
  exit 1
fi
echo "report-selftest: every broken copy failed its item and every allowed change passed"
