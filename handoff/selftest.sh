#!/usr/bin/env bash
# Broken copies of a finished hand-off, each of which its read-back must fail
#
# Usage: selftest.sh HANDOFF_DIR HANDOFF_FROM SCRATCH [eco]
# Every case is a copy of HANDOFF_DIR made of hard links, with one file
# replaced by a broken one, so nothing in HANDOFF_DIR is changed. SCRATCH may
# lie in HANDOFF_DIR's work folder. With eco, HANDOFF_DIR is the hand-off of
# the patched top, whose own cases then run.

set -u
handoff=$1
from=$2
scratch=$3
mode=${4:-release}
make=${MAKE:-make}
python=${HANDOFF_PYTHON:-python3}
klayout_python=${PYTHON_EXE:-python3}

if [ ! -f "$handoff/README.rst" ]; then
  echo "selftest: $handoff holds no finished hand-off; run make handoff first"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"
missed=0

# A case directory that shares every file with the hand-off, without its logs
new_case() {
  local case=$scratch/$1
  mkdir -p "$case/work"
  for entry in "$handoff"/* "$handoff"/work/*; do
    case $entry in
      "$handoff/work" | "$handoff/checks" | "$scratch") ;;
      *) cp -al "$entry" "$case/${entry#$handoff/}" ;;
    esac
  done
  echo "$case"
}

# Replace one file of a case by a broken copy, never touching the shared inode
replace() {
  local target=$1
  local broken=$2
  mv -f "$broken" "$target"
}

# Run one check rule with every existing file taken as up to date, so that
# only the check runs.
run_check() {
  local case=$1
  local target=$2
  local name=$3
  local old=()
  while IFS= read -r file; do
    old+=(-o "$file")
  done < <(find "$case" handoff constraints checks/flat -type f)
  if $make --no-print-directory -f Makefile.handoff HANDOFF_DIR="$case" HANDOFF_FROM="$from" "${eco_settings[@]}" \
      "${old[@]}" "$case/$target" > "$scratch/$name.log" 2>&1; then
    echo "selftest: $name: the check passed a broken input"
    missed=$((missed + 1))
  elif [ -e "$case/$target" ]; then
    echo "selftest: $name: the check failed but left its log"
    missed=$((missed + 1))
  else
    echo "selftest: $name: failed as it must ($(grep -m1 -E '^(FAIL|HANDOFF-ERROR|Error|Warning|handoff:)' "$scratch/$name.log" | cut -c1-120))"
  fi
}

eco_settings=()
if [ "$mode" = eco ]; then
  eco_run=${HANDOFF_ECO_RUN:-$from/flow/bnd_top_metal_eco}
  eco_patch=${HANDOFF_ECO_PATCH:-eco/bnd_top.eco}
  eco_settings=(HANDOFF_TOP_RUN="$eco_run" HANDOFF_SPARE_PATCH="$eco_patch"
    HANDOFF_ECO_RELEASE="${HANDOFF_ECO_RELEASE:-}")

  # A missing input of the ECO
  inputs=$scratch/inputs
  mkdir -p "$inputs"
  for file in "$eco_run"/6_final.* "$eco_run"/6_0_metal_eco_nets.txt; do
    ln -s "$(realpath "$file")" "$inputs/"
  done
  rm "$inputs/6_0_metal_eco_nets.txt"
  if $make --no-print-directory -f Makefile.handoff HANDOFF_FROM="$from" HANDOFF_ECO_RUN="$inputs" \
      HANDOFF_ECO_RELEASE="${HANDOFF_ECO_RELEASE:-}" handoff-eco-inputs > "$scratch/missing_eco_input.log" 2>&1; then
    echo "selftest: missing_eco_input: passed without the ECO's net list"
    missed=$((missed + 1))
  else
    echo "selftest: missing_eco_input: failed as it must ($(head -1 "$scratch/missing_eco_input.log"))"
  fi

  # A base layer that differs: one gate of a library cell goes, and the
  # layer list is made again from that GDS. Cells that both streams hold
  # carry each shape twice, so every copy of it goes.
  case=$(new_case base_layer_changed)
  "$klayout_python" - "$case/gds/bnd_top.gds" "$case/gds/bnd_top.new.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
gate = layout.find_layer(7, 0)
cell = next(instance.cell for instance in layout.top_cell().each_inst()
            if not instance.cell.shapes(gate).is_empty())
first = next(iter(cell.shapes(gate).each())).polygon
copies = [shape for shape in cell.shapes(gate).each() if shape.polygon == first]
for shape in copies:
    cell.shapes(gate).erase(shape)
print(f"selftest: {len(copies)} copies of a 7/0 shape of {cell.name} removed")
layout.write(sys.argv[2])
EOF
  replace "$case/gds/bnd_top.gds" "$case/gds/bnd_top.new.gds"
  rm "$case/eco/bnd_top_layers.csv"
  run_check "$case" checks/layers.log base_layer_changed

  # The same GDS with the list made from the good one
  case=$(new_case layer_list_stale)
  ln -f "$scratch/base_layer_changed/gds/bnd_top.gds" "$case/gds/bnd_top.new.gds"
  replace "$case/gds/bnd_top.gds" "$case/gds/bnd_top.new.gds"
  run_check "$case" checks/layers.log layer_list_stale

  # A changed net missing from the list
  case=$(new_case net_missing)
  awk -F, 'NR > 1 && $4 == "yes" && !done {done = 1; next} {print}' "$case/eco/bnd_top_nets.csv" \
    > "$case/eco/bnd_top_nets.csv.new"
  replace "$case/eco/bnd_top_nets.csv" "$case/eco/bnd_top_nets.csv.new"
  run_check "$case" checks/nets.log net_missing

  # A used spare still in the spare list
  case=$(new_case used_spare_listed)
  used=$(sed -nE 's/^use +(spare_g([0-9]+)_([a-z0-9_]+)) *$/\1,\2,\3/p' "$eco_patch" | head -1)
  master=$(grep -m1 ",${used#*,*,}," "$case/spares/bnd_top_spares.csv" | cut -d, -f5)
  { cat "$case/spares/bnd_top_spares.csv"; echo "bnd_top,$used,$master,0.000,0.000,R0"; } \
    > "$case/spares/bnd_top_spares.csv.new"
  replace "$case/spares/bnd_top_spares.csv" "$case/spares/bnd_top_spares.csv.new"
  run_check "$case" checks/spares_bnd_top.log used_spare_listed

  # A partition view that is not the release's
  case=$(new_case partition_view_differs)
  { cat "$case/lib/bnd_carrier_slow.lib"; echo "/* changed */"; } > "$case/lib/bnd_carrier_slow.lib.new"
  replace "$case/lib/bnd_carrier_slow.lib" "$case/lib/bnd_carrier_slow.lib.new"
  run_check "$case" checks/partition.log partition_view_differs

  if [ $missed -gt 0 ]; then
    echo "selftest: $missed broken inputs passed"
    exit 1
  fi
  echo "selftest: every broken input of the ECO hand-off failed its read-back"
  exit 0
fi

# Missing and stale inputs
inputs=$scratch/inputs
mkdir -p "$inputs/flow" "$inputs/report"
for level in bnd_top bnd_carrier carrier_views; do
  mkdir -p "$inputs/flow/$level"
  for file in "$from/flow/$level"/6_final.* "$from/flow/$level"/bnd_carrier*; do
    [ -e "$file" ] && ln -s "$file" "$inputs/flow/$level/"
  done
done
for file in "$from"/report/*_manufacturability.txt; do
  ln -s "$file" "$inputs/report/"
done
rm "$inputs/flow/bnd_top/6_final.spef"
if $make --no-print-directory -f Makefile.handoff HANDOFF_FROM="$inputs" handoff-inputs > "$scratch/missing_input.log" 2>&1; then
  echo "selftest: missing_input: passed without the top's SPEF"
  missed=$((missed + 1))
else
  echo "selftest: missing_input: failed as it must ($(head -1 "$scratch/missing_input.log"))"
fi
ln -s "$from/flow/bnd_top/6_final.spef" "$inputs/flow/bnd_top/"
rm "$inputs/report/bnd_top_manufacturability.txt"
cp "$from/report/bnd_top_manufacturability.txt" "$inputs/report/"
touch -d 2000-01-01 "$inputs/report/bnd_top_manufacturability.txt"
if $make --no-print-directory -f Makefile.handoff HANDOFF_FROM="$inputs" handoff-inputs > "$scratch/stale_report.log" 2>&1; then
  echo "selftest: stale_report: passed a report older than its database"
  missed=$((missed + 1))
else
  echo "selftest: stale_report: failed as it must ($(head -1 "$scratch/stale_report.log"))"
fi

# Layout: a pin moved in the abstract
case=$(new_case pin_moved)
awk '/PIN in_tvalid/ {pin = 1} pin && $1 == "RECT" && !done {$2 = $2 + 1; $4 = $4 + 1; done = 1} {print}' \
  "$case/lef/bnd_top.lef" > "$case/lef/bnd_top.lef.new"
replace "$case/lef/bnd_top.lef" "$case/lef/bnd_top.lef.new"
run_check "$case" checks/layout.log pin_moved

# Layout: reserved tracks closed in the abstract
case=$(new_case tracks_closed)
awk '/LAYER M7 ;/ {m7 = 1; print; print "     RECT  0 0 259.2 414.72 ;"; next}
     m7 && $1 == "RECT" {next} $1 == "LAYER" {m7 = 0} {print}' "$case/lef/bnd_top.lef" > "$case/lef/bnd_top.lef.new"
replace "$case/lef/bnd_top.lef" "$case/lef/bnd_top.lef.new"
run_check "$case" checks/layout.log tracks_closed

# Layout: a partition GDS that is not the one merged into the top
case=$(new_case partition_differs)
"$klayout_python" - "$case/gds/bnd_carrier.gds" "$case/gds/bnd_carrier.new.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    if not shapes.is_empty():
        shapes.erase(next(iter(shapes.each())))
        break
layout.write(sys.argv[2])
EOF
replace "$case/gds/bnd_carrier.gds" "$case/gds/bnd_carrier.new.gds"
run_check "$case" checks/layout.log partition_differs

# Liberty cut short
case=$(new_case liberty_truncated)
head -c 200000 "$case/lib/bnd_top_slow.lib" > "$case/lib/bnd_top_slow.lib.new"
replace "$case/lib/bnd_top_slow.lib" "$case/lib/bnd_top_slow.lib.new"
run_check "$case" checks/liberty_slow.log liberty_truncated

# SPEF missing the later half of its nets
case=$(new_case spef_truncated)
lines=$(wc -l < "$case/spef/bnd_top_slow.spef")
head -n $((lines / 2)) "$case/spef/bnd_top_slow.spef" > "$case/spef/bnd_top_slow.spef.new"
replace "$case/spef/bnd_top_slow.spef" "$case/spef/bnd_top_slow.spef.new"
run_check "$case" checks/spef_bnd_top.log spef_truncated

# SDC naming a pin that the netlist does not have
case=$(new_case sdc_unknown_pin)
cp "$case/sdc/bnd_top_func.sdc" "$case/sdc/bnd_top_func.sdc.new"
echo 'set_false_path -hold -to [get_pins {u_missing/stage1/D}]' >> "$case/sdc/bnd_top_func.sdc.new"
replace "$case/sdc/bnd_top_func.sdc" "$case/sdc/bnd_top_func.sdc.new"
run_check "$case" checks/sdc_func.log sdc_unknown_pin

# Supply netlist without one of its fill cells
case=$(new_case supply_instance_missing)
"$python" - "$case/verilog/bnd_top_supply.v" "$case/verilog/bnd_top_supply.v.new" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.lstrip().startswith("FILLERxp5"))
end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(");"))
open(sys.argv[2], "w").write("\n".join(lines[:start] + lines[end + 1:]))
EOF
replace "$case/verilog/bnd_top_supply.v" "$case/verilog/bnd_top_supply.v.new"
run_check "$case" checks/supply_bnd_top.log supply_instance_missing

# A spare cell of the list with another master than the netlist's
case=$(new_case spare_master_differs)
sed '0,/,nand2_0,NAND2x1_/s/,nand2_0,NAND2x1_/,nand2_0,NAND2x2_/' "$case/spares/bnd_carrier_spares.csv" \
  > "$case/spares/bnd_carrier_spares.csv.new"
replace "$case/spares/bnd_carrier_spares.csv" "$case/spares/bnd_carrier_spares.csv.new"
run_check "$case" checks/spares_bnd_carrier.log spare_master_differs

if [ $missed -gt 0 ]; then
  echo "selftest: $missed broken inputs passed"
  exit 1
fi
echo "selftest: every broken input failed its read-back"
