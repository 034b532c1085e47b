"""Read-back of the changed-layer list of a metal-only ECO against both GDS files and the kit."""

import argparse
import csv
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_layers import flat_counts, kit_layers, sha256  # noqa: E402

COLUMNS = ["layer", "datatype", "name", "kind", "release_shapes", "patched_shapes",
           "differing_polygons", "differing_area_um2", "changed"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--first-metal-layer", default="M1")
    arguments = parser.parse_args()

    failures = []
    with open(arguments.list) as source:
        lines = source.read().splitlines()
    header = {}
    for line in lines:
        if line.startswith("# release ") or line.startswith("# patched "):
            words = line.split()
            header[words[1]] = words[-1]
    for role, path in (("release", arguments.release), ("patched", arguments.patched)):
        if header.get(role) != sha256(path):
            failures.append(f"the list was made from another {role} GDS than {path}")
    reader = csv.DictReader(line for line in lines if not line.startswith("#"))
    if reader.fieldnames != COLUMNS:
        print(f"FAIL columns {reader.fieldnames}, expected {COLUMNS}")
        return 1
    rows = {}
    for row in reader:
        key = (int(row["layer"]), int(row["datatype"]))
        if key in rows:
            failures.append(f"{key[0]}/{key[1]}: listed twice")
        rows[key] = row

    # Layers and shape counts, recounted from the GDS files
    names = kit_layers(arguments.layer_properties, arguments.tech_lef, arguments.first_metal_layer)
    counts = {}
    for role, path in (("release", arguments.release), ("patched", arguments.patched)):
        layout = db.Layout()
        layout.read(path)
        counts[role] = flat_counts(layout)
    keys = set(counts["release"]) | set(counts["patched"])
    for key in sorted(keys - set(rows)):
        failures.append(f"{key[0]}/{key[1]}: has shapes, not listed")
    for key in sorted(set(rows) - keys):
        failures.append(f"{key[0]}/{key[1]}: listed, has no shapes in either GDS")
    base_changed = []
    metal_changed = []
    for key, row in sorted(rows.items()):
        label = f"{key[0]}/{key[1]} {row['name']}"
        name, kind = names.get(key, ("unnamed", "base"))
        if (row["name"], row["kind"]) != (name, kind):
            failures.append(f"{label}: listed as {row['kind']} {row['name']}, the kit has {kind} {name}")
        for role in ("release", "patched"):
            if int(row[f"{role}_shapes"]) != counts[role].get(key, 0):
                failures.append(f"{label}: {row[f'{role}_shapes']} {role} shapes listed, "
                                f"{counts[role].get(key, 0)} in the GDS")
        if row["changed"] not in ("yes", "no"):
            failures.append(f"{label}: unread flag {row['changed']}")
        elif row["changed"] == "no" and counts["release"].get(key, 0) != counts["patched"].get(key, 0):
            failures.append(f"{label}: listed unchanged with other shape counts")
        elif row["changed"] == "yes":
            (metal_changed if kind == "metal" else base_changed).append(label)
    for label in base_changed:
        failures.append(f"{label}: a base layer differs from the release")
    if not metal_changed:
        failures.append("no metal layer differs, so the patched GDS is not the ECO's")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(rows)} layers listed, base layers unchanged, "
          f"{len(metal_changed)} metal layers to order again: {', '.join(metal_changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
