"""Nets that a metal-only ECO changed: the ECO stage's own list, and every net whose pins or routing differ between the two DEFs."""

import argparse
import csv
import re
import sys


def def_nets(path):
    """Pins and routing of every net and special net of a DEF, by section and name."""
    nets = {}
    section = None
    statement = []
    sections = 0
    with open(path) as source:
        for line in source:
            if section is None:
                match = re.match(r"(SPECIALNETS|NETS) \d+ ;", line)
                if match:
                    section = match.group(1)
                    sections += 1
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            if not tokens or tokens[0] != "-":
                sys.exit(f"changed_nets: {path}: unread statement in {section}: {' '.join(tokens)[:80]}")
            first = next((index for index, token in enumerate(tokens)
                          if token in ("ROUTED", "FIXED", "COVER", "SHIELD")), len(tokens))
            pins = sorted(re.findall(r"\( (\S+ \S+) \)", " ".join(tokens[2:first])))
            nets[(section, tokens[1].replace("\\", ""))] = (pins, tokens[first:])
    if sections != 2:
        sys.exit(f"changed_nets: {path} lacks a NETS or SPECIALNETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="DEF of the release that the ECO started from")
    parser.add_argument("--patched", required=True, help="DEF of the patched top")
    parser.add_argument("--eco-nets", required=True, help="the ECO stage's list of nets that the patch changed")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.eco_nets) as source:
        eco = {name.replace("\\", "") for name in source.read().split()}
    if not eco:
        sys.exit(f"changed_nets: {arguments.eco_nets} names no net")
    release = def_nets(arguments.release)
    patched = def_nets(arguments.patched)

    rows = []
    for key in sorted(set(release) | set(patched)):
        section, name = key
        before = release.get(key)
        after = patched.get(key)
        pins_changed = before is None or after is None or before[0] != after[0]
        routing_changed = before is None or after is None or before[1] != after[1]
        listed = section == "NETS" and name in eco
        if not (pins_changed or routing_changed or listed):
            continue
        rows.append([name, "special" if section == "SPECIALNETS" else "signal", "yes" if listed else "no",
                     "yes" if pins_changed else "no", "yes" if routing_changed else "no",
                     len(before[0]) if before else 0, len(after[0]) if after else 0])
    unknown = sorted(eco - {name for section, name in patched if section == "NETS"}
                     - {name for section, name in release if section == "NETS"})
    if unknown:
        sys.exit(f"changed_nets: nets of the ECO list in neither DEF: {', '.join(unknown)}")

    with open(arguments.output, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["net", "kind", "in_eco_list", "pins_changed", "routing_changed",
                         "release_pins", "patched_pins"])
        writer.writerows(rows)
    outside = [row[0] for row in rows if row[2] == "no"]
    print(f"changed_nets: {len(rows)} nets, {len(eco)} in the ECO list, "
          f"{sum(row[4] == 'yes' for row in rows)} with other routing, "
          f"{len(outside)} changed outside the list{': ' + ', '.join(outside[:5]) if outside else ''}")


if __name__ == "__main__":
    main()
