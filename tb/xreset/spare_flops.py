#!/usr/bin/env python3
"""Write the bench's list of spare flops that a metal-only ECO patch uses."""

import argparse
import re
import sys
from pathlib import Path


def used_flops(patch):
    flops = []
    for line in patch.read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "use" and re.fullmatch(r"spare_g\d+_flop", words[1]):
            flops.append(words[1])
    return flops


def pin_nets(netlist, instance):
    """Pins and nets of one instance in a flat netlist, or None if it is missing."""
    match = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\((.*?)\);", netlist, re.M | re.S)
    if not match:
        return None
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    flops = used_flops(arguments.patch)
    netlist = arguments.netlist.read_text()

    # A used flop whose D still sits on its group's tie net means that the
    # netlist is not the patched one, and the bench would judge nothing new.
    errors = []
    for flop in flops:
        pins = pin_nets(netlist, flop)
        group = flop.rsplit("_", 1)[0]
        if pins is None:
            errors.append(f"{flop} is not in {arguments.netlist}")
        elif pins.get("D") in (f"{group}_lo", f"{group}_hi"):
            errors.append(f"{flop} D is still on its tie net {pins['D']} in {arguments.netlist}")
        elif not pins.get("D") or not pins.get("QN") or not pins.get("CLK"):
            errors.append(f"{flop} has D, QN or CLK unconnected in {arguments.netlist}")
    for error in errors:
        print(f"XRESET FAIL: {error}")
    if errors:
        return 1

    lines = [f"// Spare flops used by {arguments.patch}",
             f"localparam int SPARE_FLOPS = {len(flops)};",
             "wire [SPARE_FLOPS > 0 ? SPARE_FLOPS - 1 : 0 : 0] spare_flop_qn;"]
    if not flops:
        lines.append("assign spare_flop_qn = 1'b0;")
    for index, flop in enumerate(flops):
        lines.append(f"assign spare_flop_qn[{index}] = dut.{flop}.QN;")
    lines += ["", "function automatic string spare_flop_name(input int index);",
              "  case (index)"]
    for index, flop in enumerate(flops):
        lines.append(f"    {index}: return \"{flop}\";")
    lines += ["    default: return \"none\";", "  endcase", "endfunction", ""]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"xreset: {len(flops)} used spare flops in {arguments.patch}: {' '.join(flops) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
