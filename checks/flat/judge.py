#!/usr/bin/env python3
"""Judge the flat sessions' figures against the timing and clock-tree targets."""

import argparse
import sys
from pathlib import Path

BANNER = "DEVELOPMENT INPUTS: NOT A SIGN-OFF FIGURE"


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


def number(figures, name):
    value = figures.get(name, "none")
    return None if value == "none" else float(value)


class Verdict:
    def __init__(self, output):
        self.lines = []
        self.failures = []
        self.output = output

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append(f"FAIL: {text}")

    def finish(self, name, development):
        if development:
            self.lines.insert(0, f"*** {BANNER} ***")
        if self.failures:
            self.say(f"{name}: FAIL ({len(self.failures)} failures)")
        elif development:
            self.say(f"{name}: PASS on development inputs only, {BANNER}")
        else:
            self.say(f"{name}: PASS")
        if development:
            self.say(f"*** {BANNER} ***")
        text = "\n".join(self.lines) + "\n"
        self.output.write_text(text)
        sys.stdout.write(text)
        return 1 if self.failures else 0


def load(work, sessions, verdict):
    loaded = {}
    for session in sessions:
        path = work / session / "figures.txt"
        if not path.is_file():
            verdict.fail(f"{session}: no figures ({path}); the session did not run")
            continue
        figures = read_figures(path)
        if figures.get("complete") != "1":
            verdict.fail(f"{session}: figures incomplete ({path}); see {work / session / 'session.log'}")
            continue
        loaded[session] = figures
    return loaded


def judge_timing(arguments, verdict):
    loaded = load(arguments.work, arguments.sessions, verdict)
    verdict.say("Flat timing of bnd_top with its partition instances (ps)")
    verdict.say()
    header = f"{'session':10} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>10} " \
             f"{'cross setup':>12} {'cross hold':>11} {'untimed':>8} {'no SPEF':>8}"
    verdict.say(header)
    for session, figures in loaded.items():
        verdict.say(f"{session:10} {figures['setup_wns_ps']:>10} {figures['setup_tns_ps']:>12} "
                    f"{figures['hold_wns_ps']:>10} {figures['hold_tns_ps']:>10} "
                    f"{figures['crossing_setup_ps']:>12} {figures['crossing_hold_ps']:>11} "
                    f"{figures['untimed_unexpected']:>8} {figures['unannotated_loaded_drivers']:>8}")
    verdict.say()
    for session, figures in loaded.items():
        for line in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                     "crossing_setup_ps", "crossing_hold_ps"):
            verdict.say(f"flat_{line.replace('_ps', '')}_{session}_ps {figures[line]}")
        verdict.say(f"flat_crossing_setup_{session}_path {figures.get('crossing_setup_path', '')}")
        verdict.say(f"flat_crossing_hold_{session}_path {figures.get('crossing_hold_path', '')}")
        if int(figures["clock_gates_opened"]):
            verdict.say(f"  {session}: {figures['clock_gates_opened']} clock gates with SE held at 1 were timed "
                        f"open (SE at 0, ENA check off), since OpenSTA drops their rising clock arc")
    verdict.say()
    for session, figures in loaded.items():
        if number(figures, "setup_wns_ps") < 0:
            verdict.fail(f"{session}: setup slack {figures['setup_wns_ps']} ps "
                         f"(see {arguments.work / session / 'timing.rpt'})")
        if number(figures, "hold_wns_ps") < 0:
            verdict.fail(f"{session}: hold slack {figures['hold_wns_ps']} ps "
                         f"(see {arguments.work / session / 'timing.rpt'})")
        if int(figures["untimed_unexpected"]):
            verdict.fail(f"{session}: {figures['untimed_unexpected']} untimed pins outside the expected list "
                         f"(see {arguments.work / session / 'untimed.rpt'})")
        if int(figures["unannotated_loaded_drivers"]):
            verdict.fail(f"{session}: {figures['unannotated_loaded_drivers']} loaded drivers without parasitics "
                         f"(see {arguments.work / session / 'annotation.rpt'})")
        if figures["crossing_setup_ps"] == "none":
            verdict.fail(f"{session}: no timed path crosses a partition boundary")
    return any(figures["development"] == "1" for figures in loaded.values())


def judge_clock(arguments, verdict):
    loaded = load(arguments.work, arguments.sessions, verdict)
    verdict.say("Clock tree of bnd_top with its partition instances (ps), from the clock port to every "
                "register and SRAM clock pin, late arrivals")
    verdict.say()
    targets = set(arguments.target_clocks)
    for session, figures in loaded.items():
        if figures["mode"] != arguments.clock_mode:
            continue
        clocks = sorted({name.split("_")[1] for name in figures
                         if name.startswith("clock_") and name.endswith("_insertion_ps")})
        verdict.say(f"Corner {figures['corner']}, mode {figures['mode']}: {figures['clock_sinks']} sinks, "
                    f"{figures['clock_macro_sinks']} of them macro clock pins ({figures['macro_instances']} macros), "
                    f"{figures['unclocked_sinks']} unclocked")
        for clock in clocks:
            insertion = number(figures, f"clock_{clock}_insertion_ps")
            skew = number(figures, f"clock_{clock}_skew_ps")
            judged = clock in targets
            note = "" if judged else "  (reported only, no target)"
            verdict.say(f"flat_clock_skew_{clock}_{session}_ps {skew}{note}")
            verdict.say(f"flat_clock_insertion_{clock}_{session}_ps {insertion}{note}")
            verdict.say(f"  {clock}: {figures[f'clock_{clock}_sinks']} sinks, earliest "
                        f"{figures[f'clock_{clock}_earliest_pin']}, latest {figures[f'clock_{clock}_latest_pin']}")
            if judged and skew > arguments.skew_target:
                verdict.fail(f"{session}: {clock} skew {skew} ps over {arguments.skew_target:g} ps")
            if judged and insertion > arguments.insertion_target:
                verdict.fail(f"{session}: {clock} insertion {insertion} ps over {arguments.insertion_target:g} ps")
        for clock in targets:
            if clock not in clocks:
                verdict.fail(f"{session}: clock {clock} reaches no register")
        for instance in arguments.partitions:
            for clock in targets:
                if not int(figures.get(f"clock_{clock}_{instance}_sinks", "0")):
                    verdict.fail(f"{session}: {clock} reaches no register in {instance}")
        if int(figures["unclocked_sinks"]):
            verdict.fail(f"{session}: {figures['unclocked_sinks']} register or macro clock pins reached by no clock "
                         f"(see {arguments.work / session / 'clock.rpt'})")
        if figures["clock_macro_sinks"] != figures["macro_instances"]:
            verdict.fail(f"{session}: {figures['clock_macro_sinks']} macro clock pins among the sinks for "
                         f"{figures['macro_instances']} macros")
        verdict.say()
    verdict.say("Clock slew at every clock network pin (ps)")
    for session, figures in loaded.items():
        limit = figures["clock_slew_limit_ps"]
        verdict.say(f"flat_clock_slew_{session}_ps {figures['clock_slew_max_ps']}  "
                    f"({figures['clock_slew_pins']} pins, worst {figures['clock_slew_max_pin']}, "
                    f"list in {arguments.work / session / 'slew.rpt'})")
        if limit == "none":
            verdict.say(f"  {session}: the SDC sets no clock-path slew limit, so clock slew is reported and not judged")
        elif int(figures["clock_slew_over_limit"]):
            verdict.fail(f"{session}: {figures['clock_slew_over_limit']} clock pins over the SDC's clock-path "
                         f"slew limit of {limit} ps")
        else:
            verdict.say(f"  {session}: every clock pin within the SDC's clock-path slew limit of {limit} ps")
    verdict.say()
    return any(figures["development"] == "1" for figures in loaded.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("timing", "clock"))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--target-clocks", nargs="+", default=["clk"])
    parser.add_argument("--clock-mode", default="func")
    parser.add_argument("--skew-target", type=float, default=100.0)
    parser.add_argument("--insertion-target", type=float, default=600.0)
    arguments = parser.parse_args()

    verdict = Verdict(arguments.output)
    if arguments.check == "timing":
        development = judge_timing(arguments, verdict)
        return verdict.finish("flat-timing", development)
    development = judge_clock(arguments, verdict)
    return verdict.finish("clock-tree", development)


if __name__ == "__main__":
    sys.exit(main())
