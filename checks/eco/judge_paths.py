#!/usr/bin/env python3
"""Judge the slack of the paths that a metal-only ECO makes, and compare their endpoints with the base."""

import argparse
import sys
from pathlib import Path

# Checks that the targets judge: setup at the slow corner, hold at both
COLUMNS = [(mode, check, corner) for mode in ("func", "shift")
           for check, corner in (("setup", "ss"), ("hold", "ss"), ("hold", "ff"))]


def column_name(column):
    mode, check, corner = column
    return f"{mode} {check} {corner.upper()}"


def list_names(path):
    names = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(line.split()[0])
    return names


def read_session(path):
    session = {"lines": [], "paths": {}, "endpoints": {}, "problems": [], "reached": [], "constant": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("corner", "mode", "role", "netlist", "parasitics", "complete", "clock_gates_opened"):
            session[kind] = " ".join(words[1:])
        elif kind == "path":
            session["paths"][(words[1], words[2])] = (float(words[3]), words[4], words[5])
        elif kind == "endpoint":
            slack = None if words[3] == "none" else float(words[3])
            session["endpoints"][(words[1], words[2])] = (slack, words[4])
        elif kind == "missing":
            session["problems"].append(f"{words[1]} {words[2]}: {' '.join(words[3:])}")
        elif kind == "unannotated":
            session["problems"].append(f"{words[1]} {words[2]}: no parasitics on {words[3]}")
        elif kind == "unlisted":
            session["problems"].append(f"{words[1]} is reached by the patch and not listed")
        elif kind == "missing_spare":
            session["problems"].append(f"used spare {words[1]} is not in the netlist")
        elif kind == "reached":
            session["reached"].append(words[1])
        elif kind == "constant":
            session["constant"].append(f"{words[1]} (held at {words[2]})")
        else:
            session["problems"].append(f"unread line '{line}'")
    return session


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--list", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []

    def fail(text):
        failures.append(text)
        lines.append(f"FAIL: {text}")

    names = list_names(arguments.list)
    sessions = {}
    for name in arguments.sessions:
        path = arguments.work / name / "results.txt"
        if not path.is_file():
            failures.append(f"{name}: no results ({path}); the session did not run")
            continue
        session = read_session(path)
        if session.get("complete") != "1":
            failures.append(f"{name}: results incomplete ({path}); see {arguments.work / name / 'session.log'}")
            continue
        sessions[name] = session

    lines.append("Paths made by the metal-only ECO, slack in ps (setup at SS, hold at SS and FF)")
    lines.append("")
    for name, session in sessions.items():
        lines.append(f"{name}: {session['netlist']}, parasitics {session['parasitics']}")
    lines.append("")

    # Named paths of the patched top
    eco = {(s["mode"], s["corner"]): s for s in sessions.values() if s["role"] == "eco"}
    columns = [column for column in COLUMNS if (column[0], column[2]) in eco]
    header = f"{'path':16}" + "".join(f"{column_name(column):>16}" for column in columns)
    lines.append(header)
    for name in names:
        row = f"{name:16}"
        for mode, check, corner in columns:
            found = eco[(mode, corner)]["paths"].get((name, check))
            row += f"{cell(found[0] if found else None):>16}"
        lines.append(row)
    lines.append("")
    lines.append("Start and end of each path (func, SS, setup; hold where no setup is listed)")
    for name in names:
        session = eco.get(("func", "ss"))
        found = session and (session["paths"].get((name, "setup")) or session["paths"].get((name, "hold")))
        if found:
            lines.append(f"  {name:16} {found[1]} -> {found[2]}")
    lines.append("")

    # Endpoints against the base
    base = {(s["mode"], s["corner"]): s for s in sessions.values() if s["role"] == "base"}
    endpoints = []
    for session in eco.values():
        for pin, _ in session["endpoints"]:
            if pin not in endpoints:
                endpoints.append(pin)
    lines.append("Worst path to each endpoint, release 1.2 against the patched top (ps; - where none is timed)")
    lines.append(f"{'endpoint':58} {'check':16} {'release 1.2':>12} {'patched':>10} {'change':>8}")
    for pin in endpoints:
        for mode, check, corner in columns:
            after = eco[(mode, corner)]["endpoints"].get((pin, check), (None, "-"))[0]
            before_session = base.get((mode, corner))
            before = before_session["endpoints"].get((pin, check), (None, "-"))[0] if before_session else None
            change = after - before if after is not None and before is not None else None
            lines.append(f"{pin:58} {column_name((mode, check, corner)):16} {cell(before):>12} {cell(after):>10} "
                         f"{cell(change):>8}")
    lines.append("")

    for name, session in sessions.items():
        if session["constant"]:
            lines.append(f"{name}: held constant in this mode, so not timed: {', '.join(session['constant'])}")
        if session.get("clock_gates_opened", "0") != "0":
            lines.append(f"{name}: {session['clock_gates_opened']} clock gates with SE held at 1 were timed open")
    lines.append("")

    # Judgement, on the patched top only
    left_out = [f"{mode} at {corner.upper()}" for mode in ("func", "shift") for corner in ("ss", "ff")
                if (mode, corner) not in eco]
    if left_out:
        lines.append(f"Not run for the patched top (left out of the sessions): {', '.join(left_out)}")
    if not eco:
        fail("no session of the patched top")
    for (mode, corner), session in eco.items():
        label = f"eco_{mode}_{corner}"
        for problem in session["problems"]:
            fail(f"{label}: {problem}")
        checks = ("setup", "hold") if corner == "ss" else ("hold",)
        for name in names:
            for check in checks:
                found = session["paths"].get((name, check))
                if found and found[0] < 0:
                    fail(f"{label}: {name} {check} slack {found[0]:.1f} ps")
        for (pin, check), (slack, start) in session["endpoints"].items():
            if slack is None:
                fail(f"{label}: {pin} {check} has no timed path")
            elif slack < 0:
                fail(f"{label}: {pin} {check} slack {slack:.1f} ps from {start}")
        if not session["reached"]:
            fail(f"{label}: the patch reaches no listed register input")
    for text in failures[:]:
        if f"FAIL: {text}" not in lines:
            lines.append(f"FAIL: {text}")

    lines.append(f"eco-paths: FAIL ({len(failures)} failures)" if failures else "eco-paths: PASS")
    text = "\n".join(lines) + "\n"
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
