#!/usr/bin/env python3
"""Scan shift simulation: chain reports in, testbench configuration out, results checked."""

import argparse
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_(L|R|SL)$")
PARTITIONS = ["u_carrier0", "u_carrier1", "u_carrier2", "u_carrier3"]
PARTITION_CHAINS = 4
TOP_CHAINS = 4
SEED = 0x2545F491
SNAPSHOTS = 16


class ScanError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise ScanError(f"missing {what}: {path}")
    return path.read_text()


# Chain report
def parse_report(path, clocks):
    chains = {}
    flops = {}
    for number, line in enumerate(read_text(path, "chain report").splitlines(), 1):
        words = line.split()
        if len(words) == 6 and words[0] == "chain" and words[1].isdigit() and words[3].isdigit():
            chain = int(words[1])
            if chain in chains:
                raise ScanError(f"{path}:{number}: chain {chain} listed twice")
            if words[2] not in clocks:
                raise ScanError(f"{path}:{number}: clock {words[2]} is not one of {', '.join(clocks)}")
            chains[chain] = {"clock": words[2], "length": int(words[3]),
                             "first": words[4].replace("\\", ""), "last": words[5].replace("\\", "")}
        elif len(words) == 4 and words[0] == "flop" and words[1].isdigit() and words[2].isdigit():
            chain = int(words[1])
            index = int(words[2])
            flops.setdefault(chain, [])
            if index != len(flops[chain]):
                raise ScanError(f"{path}:{number}: flop index {index} of chain {chain} out of sequence")
            flops[chain].append(words[3].replace("\\", ""))
        else:
            raise ScanError(f"{path}:{number}: unparsed line: {line!r}")

    for chain, entry in chains.items():
        members = flops.pop(chain, [])
        if len(members) != entry["length"]:
            raise ScanError(f"{path}: chain {chain} has length {entry['length']} but {len(members)} flop lines")
        if entry["length"] == 0:
            raise ScanError(f"{path}: chain {chain} is empty")
        if members[0] != entry["first"] or members[-1] != entry["last"]:
            raise ScanError(f"{path}: chain {chain} first or last flop differs from its flop lines")
        entry["flops"] = members
    if flops:
        raise ScanError(f"{path}: flop lines for chains {sorted(flops)} without a chain line")
    return chains


SPARE_PREFIX = "spare_g"
SPARE_FAULTS = "D, SI, SE, CLK and QN stuck-at 0 and 1"


# Spares that a metal-only ECO patch takes with its use lines
def parse_patch(path):
    used = set()
    for number, line in enumerate(read_text(path, "ECO patch").splitlines(), 1):
        words = line.split()
        if words[:1] != ["use"]:
            continue
        if len(words) != 2 or not words[1].startswith(SPARE_PREFIX):
            raise ScanError(f"{path}:{number}: unreadable use line: {line!r}")
        used.add(words[1])
    return used


# Netlist: the one module's scan input width, its scan flops and the spare
# flops among them that a patch uses
def parse_netlist(path, module, used_spares=frozenset()):
    text = read_text(path, "netlist")
    modules = re.findall(r"^module\s+(\S+)", text, re.MULTILINE)
    if modules != [module]:
        raise ScanError(f"{path}: expected exactly module {module}, found {modules}")
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.MULTILINE)
    if not width:
        raise ScanError(f"{path}: no scan_in bus")
    cells = re.findall(r"^ (\S+) (\\\S+|\S+) +\(", text, re.MULTILINE)
    names = {name.lstrip("\\") for cell, name in cells}
    missing = sorted(used_spares - names)
    if missing:
        raise ScanError(f"{path}: the patch uses {', '.join(missing)}, which the netlist does not hold")
    # Spare flops have D, SI and SE tied low and are on no chain, unless the
    # patch uses them as logic flops
    scan_flops = {name.lstrip("\\") for cell, name in cells
                  if SCAN_FLOP.match(cell) and (not name.lstrip("\\").startswith(SPARE_PREFIX)
                                                or name.lstrip("\\") in used_spares)}
    return int(width.group(1)) + 1, scan_flops, scan_flops & used_spares


def check_level(chains, expected_ids, scan_flops, label, spare_flops=frozenset()):
    if sorted(chains) != sorted(expected_ids):
        raise ScanError(f"{label}: report lists chains {sorted(chains)}, netlist needs {sorted(expected_ids)}")
    seen = set()
    for chain in sorted(chains):
        for name in chains[chain]["flops"]:
            if name not in scan_flops:
                raise ScanError(f"{label}: chain {chain} flop {name} is not a scan flop of the netlist")
            if name in seen:
                raise ScanError(f"{label}: flop {name} is on two chains")
            seen.add(name)
    total = sum(entry["length"] for entry in chains.values())
    print(f"{label}: {len(scan_flops)} scan flops in the netlist, {total} on {len(chains)} chains")

    # A used spare flop may be left off every chain, and is then named with
    # the faults that the shift can't reach
    off_chain = sorted(spare_flops - seen)
    if total != len(scan_flops) - len(off_chain):
        raise ScanError(f"{label}: chain lengths add up to {total}, the netlist has {len(scan_flops)} scan flops")
    notes = []
    for name in sorted(spare_flops):
        if name in off_chain:
            notes.append([f"{name}: off every chain, untested faults: {SPARE_FAULTS}", None])
            continue
        chain = next(chain for chain in chains if name in chains[chain]["flops"])
        flops = chains[chain]["flops"]
        index = flops.index(name)
        before = flops[index - 1] if index > 0 else f"scan_in[{chain}]"
        after = flops[index + 1] if index < len(flops) - 1 else f"scan_out[{chain}]"
        notes.append([f"{name}: on chain {chain} between {before} and {after}", chain])
    return notes


def escaped(name):
    return "\\" + name + " "


def prepare(args):
    carrier_chains = parse_report(args.carrier_report, ["clk"])
    carrier_width, carrier_flops, _ = parse_netlist(args.carrier_netlist, "bnd_carrier")
    if carrier_width != PARTITION_CHAINS:
        raise ScanError(f"{args.carrier_netlist}: scan_in has {carrier_width} bits")
    check_level(carrier_chains, range(PARTITION_CHAINS), carrier_flops, "bnd_carrier")

    chains = {}
    notes = []
    if args.level == "bnd_carrier":
        for chain, entry in carrier_chains.items():
            chains[chain] = dict(entry, probes=[escaped(name) for name in entry["flops"]])
    else:
        top_chains = parse_report(args.top_report, ["clk", "hclk"])
        used_spares = parse_patch(args.patch) if args.patch else set()
        top_width, top_flops, spare_flops = parse_netlist(args.top_netlist, "bnd_top", used_spares)
        if top_width != TOP_CHAINS + PARTITION_CHAINS * len(PARTITIONS):
            raise ScanError(f"{args.top_netlist}: scan_in has {top_width} bits")
        notes = check_level(top_chains, range(TOP_CHAINS), top_flops, "bnd_top", spare_flops)
        if args.patch:
            print(f"bnd_top: the patch uses {len(used_spares)} spares, {len(spare_flops)} of them flops")
        for chain, entry in top_chains.items():
            chains[chain] = dict(entry, probes=[escaped(name) for name in entry["flops"]])
        for position, instance in enumerate(PARTITIONS):
            for chain, entry in carrier_chains.items():
                top_chain = TOP_CHAINS + PARTITION_CHAINS * position + chain
                chains[top_chain] = dict(entry, flops=[f"{instance}.{name}" for name in entry["flops"]],
                                         probes=[f"{instance}.{escaped(name)}" for name in entry["flops"]])

    # Twice the longest chain, so that a chain up to twice its reported length
    # is still measured
    count = len(chains)
    cycles = 2 * max(entry["length"] for entry in chains.values()) + 64
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    on_hclk = "".join("1" if chains[chain]["clock"] == "hclk" else "0" for chain in reversed(range(count)))
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int CYCLES = {cycles};",
        f"localparam logic [31:0] SEED = 32'h{SEED:08x};",
        f"localparam int SNAPSHOTS = {SNAPSHOTS};",
        f"localparam logic [CHAINS-1:0] CHAIN_ON_HCLK = {count}'b{on_hclk};",
        f"localparam string RESULT_FILE = \"{work / 'result.txt'}\";",
        "",
        "task automatic write_flop_states(input int file, input bit on_hclk, input int cycle);",
    ]
    for chain in range(count):
        lines.append(f"  if (CHAIN_ON_HCLK[{chain}] == on_hclk) begin")
        for index, probe in enumerate(chains[chain]["probes"]):
            lines.append(f"    $fwrite(file, \"state {chain} {index} %0d %b\\n\", cycle, dut.{probe}.QN);")
        lines.append("  end")
    lines.append("endtask")
    (work / "scan_config.svh").write_text("\n".join(lines) + "\n")

    expected = {"cycles": cycles, "snapshots": SNAPSHOTS, "notes": notes, "chains": {str(chain): {key: chains[chain][key] for key in ("clock", "length", "flops")}
                                             for chain in range(count)}}
    (work / "expected.json").write_text(json.dumps(expected))
    print(f"{args.level}: {count} chains, {cycles} shift cycles")


# Result of the simulation against the report
def parse_result(path, count, cycles):
    patterns = {}
    responses = {}
    states = {}
    ended = False
    for number, line in enumerate(read_text(path, "simulation result").splitlines(), 1):
        words = line.split()
        if ended:
            raise ScanError(f"{path}:{number}: line after end")
        if len(words) == 3 and words[0] in ("pattern", "response") and words[1].isdigit() \
                and len(words[2]) == cycles and set(words[2]) <= {"0", "1"}:
            # cycle 0 is written first, so it becomes the least significant bit
            (patterns if words[0] == "pattern" else responses)[int(words[1])] = int(words[2][::-1], 2)
        elif len(words) == 5 and words[0] == "state" and all(word.isdigit() for word in words[1:4]) \
                and words[4] in ("0", "1"):
            states[tuple(int(word) for word in words[1:4])] = int(words[4])
        elif words == ["end"]:
            ended = True
        else:
            raise ScanError(f"{path}:{number}: unparsed line: {line[:80]!r}")
    if not ended:
        raise ScanError(f"{path}: simulation result is incomplete")
    if sorted(patterns) != list(range(count)) or sorted(responses) != list(range(count)):
        raise ScanError(f"{path}: patterns or responses missing")
    return patterns, responses, states


def mismatches(pattern, response, delay, cycles):
    window = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
    inversion = window if delay % 2 else 0
    return bin(((pattern << delay) ^ response ^ inversion) & window).count("1")


def evaluate(args):
    work = Path(args.work)
    expected = json.loads(read_text(work / "expected.json", "expected chains"))
    cycles = expected["cycles"]
    count = len(expected["chains"])
    patterns, responses, states = parse_result(work / "result.txt", count, cycles)

    failures = 0
    results = {}
    for chain in range(count):
        entry = expected["chains"][str(chain)]
        length = entry["length"]
        pattern = patterns[chain]
        response = responses[chain]
        errors = mismatches(pattern, response, length, cycles)
        measured = next((delay for delay in range(cycles - 64) if mismatches(pattern, response, delay, cycles) == 0),
                        None)

        # After the edge of cycle c the flop at index i holds the bit of cycle
        # c - i, inverted when i is even. Several cycles are compared, so two
        # flops in each other's place show with near certainty.
        misplaced = 0
        for index in range(length):
            for cycle in range(cycles - expected["snapshots"], cycles):
                bit = (pattern >> (cycle - index)) & 1
                if states.get((chain, index, cycle)) != bit ^ (1 - index % 2):
                    misplaced += 1
                    break

        passed = errors == 0 and measured == length and misplaced == 0
        results[chain] = passed
        failures += not passed
        measured_text = "none" if measured is None else str(measured)
        print(f"chain {chain:2d} {entry['clock']:4s} length {measured_text:>5s} report {length:5d} "
              f"bits {cycles - length:5d} mismatches {errors:5d} flops misplaced {misplaced:5d} "
              f"{'PASS' if passed else 'FAIL'}")

    # The chain file places a used spare flop, and only passing chains confirm it
    for text, chain in expected.get("notes", []):
        if chain is not None:
            print(f"{text} (chain {chain} {'PASS' if results[chain] else 'FAIL'})")
        else:
            print(text + (f" (unconfirmed, {failures} chains failed)" if failures else ""))
    if failures:
        raise ScanError(f"{failures} of {count} chains failed")
    print(f"{args.level}: all {count} chains pass")


# Broken copies of a netlist for the self-test
def instance_span(text, name):
    match = re.search(r"^ SDFHx\d+_ASAP7_75t_\w+ " + re.escape(escaped(name)) + r"|^ SDFHx\d+_ASAP7_75t_\w+ "
                      + re.escape(name) + r" ", text, re.MULTILINE)
    if not match:
        raise ScanError(f"flop {name} not found in the netlist")
    return match.start(), text.index(");", match.start())


PIN = r"\.{}\((\\\S+ |[^()\s]+)\)"


def pin_net(text, span, pin):
    match = re.compile(PIN.format(pin)).search(text, span[0], span[1])
    if not match:
        raise ScanError(f"no {pin} pin at offset {span[0]}")
    return match


def mutate(args):
    text = read_text(args.netlist, "netlist")
    chains = parse_report(args.report, ["clk", "hclk"])
    first = chains[0]["flops"]
    second = chains[1]["flops"]

    if args.case == "swap":
        # SI of a flop a third into chain 0 and of one halfway along chain 1
        spans = [instance_span(text, first[len(first) // 3]), instance_span(text, second[len(second) // 2])]
        nets = [pin_net(text, span, "SI") for span in spans]
        edits = [(nets[0], nets[1].group(1)), (nets[1], nets[0].group(1))]
    elif args.case == "break":
        # SI of the flop halfway along chain 0 back to its own QN
        span = instance_span(text, first[len(first) // 2])
        edits = [(pin_net(text, span, "SI"), pin_net(text, span, "QN").group(1))]
    elif args.case == "unlink_spare":
        # The first spare flop of the report leaves its chain: its successor
        # takes the spare's SI net, and the spare's SI its own QN
        spares = [(flops, index) for chain in chains.values() for flops in [chain["flops"]]
                  for index, name in enumerate(flops) if name.startswith(SPARE_PREFIX)]
        if not spares or spares[0][1] == len(spares[0][0]) - 1:
            raise ScanError(f"{args.report}: no spare flop with a successor on a chain")
        flops, index = spares[0]
        spare = instance_span(text, flops[index])
        successor = instance_span(text, flops[index + 1])
        edits = [(pin_net(text, successor, "SI"), pin_net(text, spare, "SI").group(1)),
                 (pin_net(text, spare, "SI"), pin_net(text, spare, "QN").group(1))]
    elif args.case == "drivers":
        # A second buffer on scan_out[0] from the last flop of chain 0, so the
        # value is right and only the extra driver is wrong
        span = instance_span(text, first[-1])
        net = pin_net(text, span, "QN").group(1)
        end = text.rindex("endmodule")
        text = text[:end] + f" BUFx2_ASAP7_75t_R scan_extra_driver (.A({net}), .Y(scan_out[0]));\n" + text[end:]
        edits = []
    else:
        # Every SI back to its own QN, as before the chains are stitched
        edits = []
        for chain in chains.values():
            for name in chain["flops"]:
                span = instance_span(text, name)
                edits.append((pin_net(text, span, "SI"), pin_net(text, span, "QN").group(1)))

    for match, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start(1)] + net + text[match.end(1):]
    Path(args.output).write_text(text)
    print(f"{args.case}: {len(edits)} SI connections changed, {text.count('scan_extra_driver')} drivers added")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("prepare", "evaluate"):
        sub = commands.add_parser(command)
        sub.add_argument("--level", required=True, choices=["bnd_carrier", "bnd_top"])
        sub.add_argument("--work", required=True)
        if command == "prepare":
            sub.add_argument("--carrier-netlist", required=True)
            sub.add_argument("--carrier-report", required=True)
            sub.add_argument("--top-netlist")
            sub.add_argument("--top-report")
            sub.add_argument("--patch")
    sub = commands.add_parser("mutate")
    sub.add_argument("--case", required=True, choices=["swap", "break", "unstitch", "drivers", "unlink_spare"])
    sub.add_argument("--netlist", required=True)
    sub.add_argument("--report", required=True)
    sub.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if args.command == "prepare":
            if args.level == "bnd_top" and not (args.top_netlist and args.top_report):
                raise ScanError("bnd_top needs --top-netlist and --top-report")
            prepare(args)
        elif args.command == "evaluate":
            evaluate(args)
        else:
            mutate(args)
    except ScanError as error:
        print(f"SCANSIM FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
