"""Read-back of a hand-off spare list against the hand-off netlist of its level."""

import argparse
import csv
import re
import sys

FUNCTIONS = {
    "tielo": "TIELOx1", "tiehi": "TIEHIx1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "inv_small": "INVx1", "inv_large": "INVx3", "buf": "BUFx3", "xor2": "XOR2x2",
    "ao22": "AO22x1", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "flop": "SDFHx1",
}


# The tie nets share the spare prefix
DECLARATIONS = {"wire", "input", "output", "inout", "reg", "assign", "supply0", "supply1", "tri"}


def netlist_cells(path, module):
    cells = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = re.match(r"\\?([\w$]+)", words[1]).group(1) == module
            elif words[0] == "endmodule":
                inside = False
            elif inside and len(words) >= 2 and words[0] not in DECLARATIONS and words[1].startswith("spare_g"):
                cells[words[1].rstrip("(")] = words[0]
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    failures = []
    with open(args.list) as listing:
        rows = list(csv.DictReader(listing))
    cells = netlist_cells(args.netlist, args.level)
    groups = {}
    for row in rows:
        name = row["instance"]
        if row["level"] != args.level:
            failures.append(f"{name}: level {row['level']}")
        expected = FUNCTIONS.get(row["function"])
        if expected is None or not row["master"].startswith(expected + "_"):
            failures.append(f"{name}: {row['function']} as {row['master']}")
        if cells.get(name) != row["master"]:
            failures.append(f"{name}: netlist has {cells.get(name)}, list has {row['master']}")
        groups.setdefault(row["group"], set()).add(row["function"])
    for name in sorted(set(cells) - {row["instance"] for row in rows}):
        failures.append(f"{name}: in the netlist, not in the list")
    incomplete = [group for group, functions in groups.items() if functions != set(FUNCTIONS)]
    for group in sorted(incomplete, key=int):
        failures.append(f"group {group}: {sorted(set(FUNCTIONS) - groups[group])} missing")

    for failure in failures:
        print(f"FAIL {failure}")
    if not rows:
        print("FAIL the list is empty")
        return 1
    if failures:
        return 1
    print(f"PASS {args.level}: {len(rows)} spare cells in {len(groups)} complete groups, "
          f"each in the netlist with its master")
    return 0


if __name__ == "__main__":
    sys.exit(main())
