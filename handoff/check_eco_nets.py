"""Read-back of the changed-net list of a metal-only ECO against the netlists before and after it."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_cells import module_cells, net_pins  # noqa: E402

COLUMNS = ["net", "kind", "in_eco_list", "pins_changed", "routing_changed", "release_pins", "patched_pins"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--release-netlist", required=True)
    parser.add_argument("--patched-netlist", required=True)
    parser.add_argument("--eco-nets", required=True, help="the ECO stage's list of nets that the patch changed")
    parser.add_argument("--top", default="bnd_top")
    arguments = parser.parse_args()

    failures = []
    with open(arguments.list) as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != COLUMNS:
            print(f"FAIL columns {reader.fieldnames}, expected {COLUMNS}")
            return 1
        rows = list(reader)
    listed = {}
    for row in rows:
        if row["net"] in listed:
            failures.append(f"{row['net']}: listed twice")
        listed[row["net"]] = row
        if any(row[column] not in ("yes", "no") for column in ("in_eco_list", "pins_changed", "routing_changed")):
            failures.append(f"{row['net']}: unread flags")
        elif row["pins_changed"] == "no" and row["routing_changed"] == "no" and row["in_eco_list"] == "no":
            failures.append(f"{row['net']}: listed with no change")

    with open(arguments.eco_nets) as source:
        eco = {name.replace("\\", "") for name in source.read().split()}
    for name in sorted(eco):
        if name not in listed or listed[name]["in_eco_list"] != "yes":
            failures.append(f"{name}: in the ECO stage's list, not marked in the changed-net list")
    for name, row in listed.items():
        if row["in_eco_list"] == "yes" and name not in eco:
            failures.append(f"{name}: marked as in the ECO stage's list, which does not name it")

    # Every net whose pins differ between the netlists must be listed with changed pins.
    before = net_pins(module_cells(arguments.release_netlist, arguments.top))
    after = net_pins(module_cells(arguments.patched_netlist, arguments.top))
    differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    for name in differing:
        if name not in listed:
            failures.append(f"{name}: its pins differ between the netlists, and the list lacks it")
        elif listed[name]["pins_changed"] != "yes":
            failures.append(f"{name}: its pins differ between the netlists, and the list says they don't")
    if not differing:
        failures.append("the netlists do not differ, so the patched one is not the ECO's")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    routed = sum(row["routing_changed"] == "yes" for row in rows)
    outside = [name for name, row in listed.items() if row["in_eco_list"] == "no"]
    print(f"note  {len(outside)} listed nets changed outside the ECO stage's list"
          f"{': ' + ', '.join(outside[:5]) if outside else ''}")
    print(f"PASS {len(rows)} changed nets, {len(eco)} from the ECO stage, {routed} with other routing, "
          f"{len(differing)} with other pins in the netlist, each listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
