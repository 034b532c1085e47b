"""Read-back of a hand-off spare list against the hand-off netlist of its level."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_cells import module_cells  # noqa: E402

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


# After a metal-only ECO
OUTPUTS = {"Y", "QN", "H", "L"}
TIES = {"tielo": "lo", "tiehi": "hi", "nand2_0": "hi", "nand2_1": "hi"}


def patch_uses(path):
    with open(path) as patch:
        return {line.split()[1] for line in patch if re.match(r"\s*use\s+\S+\s*$", line)}


def idle_failures(rows, netlist, level):
    """Listed spares whose pins in the netlist are not as a spare's: inputs on
    the group's tie net (the flop's CLK aside), outputs open, and each tie cell
    driving its own tie net."""
    failures = []
    cells = module_cells(netlist, level)
    for row in rows:
        name = row["instance"]
        if name not in cells:
            continue
        tie = f"spare_g{row['group']}_{TIES.get(row['function'], 'lo')}"
        for pin, net in cells[name][1].items():
            if row["function"] in ("tielo", "tiehi"):
                wanted = tie if pin in OUTPUTS else None
            elif pin in OUTPUTS:
                wanted = ""
            elif pin == "CLK" and row["function"] == "flop":
                continue
            else:
                wanted = tie
            if wanted is not None and net != wanted:
                failures.append(f"{name}/{pin}: on {net or 'no net'} in the netlist, a spare's pin is on "
                                f"{wanted or 'no net'}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--patch", help="patch of a metal-only ECO: the spares that it uses are left out of the list")
    args = parser.parse_args()
    used = patch_uses(args.patch) if args.patch else set()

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
    for name in sorted(set(cells) - {row["instance"] for row in rows} - used):
        failures.append(f"{name}: in the netlist, not in the list")
    for name in sorted(used):
        match = re.fullmatch(r"spare_g(\d+)_(.+)", name)
        if name in {row["instance"] for row in rows}:
            failures.append(f"{name}: used by the patch, still in the list")
        elif name not in cells or not match:
            failures.append(f"{name}: used by the patch, not a spare of the netlist")
        else:
            groups.setdefault(match.group(1), set()).add(match.group(2))
    if args.patch:
        failures += idle_failures(rows, args.netlist, args.level)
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
    if args.patch:
        print(f"PASS {args.level}: {len(rows)} unused spare cells, each in the netlist with its master, "
              f"inputs tied and outputs open, and {len(used)} used by the patch left out, "
              f"{len(groups)} groups complete with them")
        return 0
    print(f"PASS {args.level}: {len(rows)} spare cells in {len(groups)} complete groups, "
          f"each in the netlist with its master")
    return 0


if __name__ == "__main__":
    sys.exit(main())
