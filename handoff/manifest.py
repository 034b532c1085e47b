"""Write the hand-off folder's README: the notes, every file with its size and checksum, and the read-backs."""

import argparse
import fnmatch
import hashlib
import os
import sys

DESCRIPTIONS = [
    ("gds/bnd_top.gds", "GDS of the top with the partitions merged in"),
    ("gds/bnd_carrier.gds", "GDS of the partition"),
    ("lef/bnd_top.lef", "abstract of the top"),
    ("lef/bnd_carrier.lef", "abstract of the partition"),
    ("lib/bnd_top_*.lib", "timing model of the top, func mode"),
    ("lib/bnd_carrier_*.lib", "timing view of the partition, func mode"),
    ("verilog/*_supply.v", "netlist with supply connections, for LVS"),
    ("verilog/*.v", "routed netlist"),
    ("spef/*.spef", "parasitics of one level, named by corner"),
    ("sdc/*.sdc", "constraints of one mode, port budgets resolved"),
    ("reports/*", "manufacturability report"),
    ("timing/*.rst", "timing model against flat timing"),
    ("timing/*.csv", "every port figure of that comparison"),
    ("doc/*.rst", "pin map of the top"),
    ("spares/*_spares.csv", "spare cells of one level: instance, function, master, location"),
    ("eco/*_layers.csv", "GDS layers against the release the ECO started from, changed or not"),
    ("eco/*_nets.csv", "nets whose pins or routing the ECO changed"),
    ("checks/*.log", "read-back log"),
]


def describe(path):
    for pattern, text in DESCRIPTIONS:
        if fnmatch.fnmatch(path, pattern):
            return text
    return ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--source", required=True, help="the build the views were taken from")
    parser.add_argument("--skip", nargs="*", default=["work"])
    arguments = parser.parse_args()

    files = []
    for root, folders, names in os.walk(arguments.dir):
        folders[:] = sorted(folder for folder in folders
                            if os.path.relpath(os.path.join(root, folder), arguments.dir) not in arguments.skip)
        for name in sorted(names):
            path = os.path.relpath(os.path.join(root, name), arguments.dir)
            if path != "README.rst":
                files.append(path)
    undescribed = [path for path in files if not describe(path)]
    if undescribed:
        sys.exit(f"manifest: no description for {', '.join(undescribed)}")

    with open(arguments.notes) as source:
        lines = source.read().rstrip("\n").split("\n")
    lines += ["", "Files", "-----", "",
              f"Taken from ``{arguments.source}``. Sizes are in bytes, and checksums give the first 16 digits.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - File", "     - Contents", "     - Size", "     - SHA-256"]
    for path in files:
        full = os.path.join(arguments.dir, path)
        lines += [f"   * - ``{path}``", f"     - {describe(path)}",
                  f"     - {os.path.getsize(full):,}", f"     - ``{sha256(full)[:16]}``"]

    lines += ["", "Read-back", "---------", "",
              "Each view was read back by the tool that the chip team would use. The last line of each log:", ""]
    for path in files:
        if not path.startswith("checks/"):
            continue
        with open(os.path.join(arguments.dir, path)) as source:
            last = [line for line in source.read().splitlines() if line.strip()][-1:]
        lines.append(f"* ``{path}``: {last[0].strip() if last else 'empty'}")
    with open(os.path.join(arguments.dir, "README.rst"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {os.path.join(arguments.dir, 'README.rst')}")


if __name__ == "__main__":
    main()
