"""Read-back of the partition's views in an ECO hand-off: each must equal the release's file byte for byte."""

import argparse
import filecmp
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--run", required=True, help="the partition's final run folder of the release")
    parser.add_argument("--views", required=True, help="the partition's abstract and timing views of the release")
    parser.add_argument("--release-handoff", default="",
                        help="the release's own hand-off folder, whose partition views must be these too")
    parser.add_argument("--partition", default="bnd_carrier")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    arguments = parser.parse_args()
    name = arguments.partition

    pairs = [(f"gds/{name}.gds", os.path.join(arguments.run, "6_final.gds")),
             (f"verilog/{name}.v", os.path.join(arguments.run, "6_final.v")),
             (f"lef/{name}.lef", os.path.join(arguments.views, f"{name}.lef"))]
    for corner in arguments.corners:
        pairs.append((f"spef/{name}_{corner}.spef", os.path.join(arguments.run, "6_final.spef")))
        pairs.append((f"lib/{name}_{corner}.lib", os.path.join(arguments.views, f"{name}_{corner}.lib")))

    if arguments.release_handoff:
        pairs += [(view, os.path.join(arguments.release_handoff, view)) for view, source in list(pairs)]
    else:
        print("note  no release hand-off given, so the views are compared with the build alone")

    failures = 0
    for view, source in pairs:
        path = os.path.join(arguments.handoff, view)
        if not os.path.isfile(path) or not os.path.isfile(source):
            print(f"FAIL {view}: {path if not os.path.isfile(path) else source} is missing")
            failures += 1
        elif not filecmp.cmp(path, source, shallow=False):
            print(f"FAIL {view}: differs from {source}")
            failures += 1
        else:
            print(f"ok    {view}: equals {source} ({os.path.getsize(path):,} bytes)")
    if failures:
        return 1
    print(f"PASS {len(pairs)} comparisons of the views of {name}, each equal byte for byte")
    return 0


if __name__ == "__main__":
    sys.exit(main())
