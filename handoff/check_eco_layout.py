"""Read-back of a metal-only ECO's top GDS with the partition GDS and the release's top GDS."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import Failures, compare_cells, read_gds  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched-gds", required=True)
    parser.add_argument("--release-gds", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--top", default="bnd_top")
    parser.add_argument("--partition", default="bnd_carrier")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--empty-allowed", default="fake.*")
    arguments = parser.parse_args()
    failures = Failures()

    patched = read_gds(arguments.patched_gds)
    release = read_gds(arguments.release_gds)
    partition = read_gds(arguments.partition_gds)
    top_cells = [cell.name for cell in patched.top_cells()]
    failures.check(top_cells == [arguments.top], f"patched GDS top cell {top_cells}")
    if failures.count:
        sys.exit(1)
    top = patched.top_cell()
    failures.check(top.dbbox() == release.top_cell().dbbox(),
                   f"extent {top.dbbox()} equals the release's {release.top_cell().dbbox()} (um)")

    instances = [instance for instance in top.each_inst() if instance.cell.name == arguments.partition]
    release_instances = sorted(str(instance.dcplx_trans) for instance in release.top_cell().each_inst()
                               if instance.cell.name == arguments.partition)
    failures.check(len(instances) == arguments.partitions
                   and sorted(str(instance.dcplx_trans) for instance in instances) == release_instances,
                   f"{len(instances)} instances of {arguments.partition}, placed as in the release")
    if patched.cell(arguments.partition) is None:
        failures.check(False, f"patched GDS has no cell {arguments.partition}")
    else:
        names, differ, repeated = compare_cells(patched, partition, arguments.partition)
        failures.check(not differ,
                       f"{arguments.partition} in the patched GDS matches the partition GDS in geometry and "
                       f"placements, {len(names) - len(differ)} of {len(names)} cells"
                       f"{': differs in ' + ', '.join(differ[:5]) if differ else ''}")

    empty = sorted(cell.name for cell in patched.each_cell() if cell.is_empty() or cell.bbox().empty())
    unexpected = [name for name in empty if not re.fullmatch(arguments.empty_allowed, name)]
    failures.check(not unexpected, f"cells without layout: {', '.join(empty) or 'none'}"
                   f"{'; not allowed: ' + ', '.join(unexpected) if unexpected else ''}")

    if failures.count:
        print(f"Layout read-back: {failures.count} failed")
        sys.exit(1)
    print("Layout read-back: pass")


if __name__ == "__main__":
    main()
