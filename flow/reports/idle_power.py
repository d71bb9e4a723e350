#!/usr/bin/env python3
# ===========================================================================
# idle_power.py  Standard-cell idle power against full load
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import sta_session
from layout_files import InputError, open_text

FIGURE = re.compile(r"^FIGURE (busy_start_ns|busy_end_ns|idle_start_ns|idle_end_ns) ([0-9.]+)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\(TIMESCALE 1 (ps|ns)\)\s*$")
NET = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(.*)$")

# Activity files start within a cycle of the window edge
SLACK_NS = 1.0

# Pins whose activity the netlist run must give, as for the sign-off power
ANNOTATED_SHARE = 0.95


def read_windows(log):
    figures = {}
    with open_text(log) as handle:
        for line in handle:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = [name for name in ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns") if name not in figures]
    if missing:
        raise InputError(f"{log}: no FIGURE {', '.join(missing)}")
    windows = {"busy": (figures["busy_start_ns"], figures["busy_end_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    for name, (start, end) in windows.items():
        if end <= start:
            raise InputError(f"{log}: the {name} window is empty")
    return windows


def saif_header(path):
    """Time unit in ns and duration in ns of an activity file."""
    unit = duration = None
    with open_text(path) as handle:
        for _, line in zip(range(40), handle):
            if TIMESCALE.match(line):
                unit = 0.001 if TIMESCALE.match(line).group(1) == "ps" else 1.0
            if DURATION.match(line):
                duration = int(DURATION.match(line).group(1))
    if unit is None or duration is None:
        raise InputError(f"{path}: no TIMESCALE or DURATION")
    return unit, duration * unit


def window_saif(start_file, end_file, output):
    """Activity between the starts of two runs' files: the first minus the second, net by net."""
    with open_text(start_file) as first, open_text(end_file) as second, open(output, "w") as result:
        for line_number, (line, later) in enumerate(zip(first, second), 1):
            duration, later_duration = DURATION.match(line), DURATION.match(later)
            net, later_net = NET.match(line), NET.match(later)
            if duration and later_duration:
                result.write(f"(DURATION {int(duration.group(1)) - int(later_duration.group(1))})\n")
            elif net and later_net and net.group(1) == later_net.group(1):
                counts = [int(net.group(k)) - int(later_net.group(k)) for k in range(2, 6)]
                if min(counts) < 0:
                    raise InputError(f"{end_file}:{line_number}: more activity than in {start_file}")
                result.write(f"{net.group(1)} (T0 {counts[0]}) (T1 {counts[1]}) (TX {counts[2]}) (TC {counts[3]}){net.group(6)}\n")
            elif line == later and not net:
                result.write(line)
            else:
                raise InputError(f"{start_file} and {end_file} differ at line {line_number}")
        if first.readline() or second.readline():
            raise InputError(f"{start_file} and {end_file} differ in length")


def activity_for(window, name, files, work):
    """An activity file for the window, from the runs that start at its edges."""
    start, end = window
    runs = {}
    for begin, path in files:
        unit, duration = saif_header(path)
        runs[float(begin)] = (path, duration)
    starts = [begin for begin in runs if abs(begin - start) <= SLACK_NS]
    if not starts:
        raise InputError(f"no activity file starts at the {name} window's start, {start} ns")
    path, duration = runs[starts[0]]
    run_end = starts[0] + duration
    if abs(run_end - end) <= SLACK_NS:
        return path
    ends = [begin for begin in runs if abs(begin - end) <= SLACK_NS]
    if not ends:
        raise InputError(f"no activity file starts at the {name} window's end, {end} ns")
    output = Path(work) / f"{name}_window.saif"
    window_saif(path, runs[ends[0]][0], output)
    return str(output)


def standard_cell_power(results, window):
    try:
        line = next(item for item in results.get("power", []) if item.split(maxsplit=1)[0] == window)
        groups = json.loads(line.split(maxsplit=1)[1])
        return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"], groups
    except (StopIteration, IndexError, ValueError, KeyError, TypeError):
        raise InputError(f"no readable power report of the {window} window")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against the busy window")
    sta_session.add_arguments(parser, parasitics=False)
    parser.add_argument("--top-spef", help="SPEF of the top; leave out only for a synthesized netlist")
    parser.add_argument("--partition-spef", help="SPEF of the partition, read for every copy")
    parser.add_argument("--sdc", required=True, help="functional constraints of the top")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--log", required=True, help="log of the workload run with its window figures")
    parser.add_argument("--saif", nargs=2, action="append", metavar=("START_NS", "FILE"),
                        help="activity from START_NS to the end of the netlist run")
    parser.add_argument("--scope", default="izoard_tb/dut", help="instance of the design in the activity files")
    parser.add_argument("--max", type=float, default=15.0, help="largest idle share in percent")
    args = parser.parse_args()

    try:
        if (args.top_spef is None) != (args.partition_spef is None):
            raise InputError("give the SPEF of both levels or of neither")
        if not args.saif:
            raise InputError("no activity file")
        windows = read_windows(args.log)
        Path(args.work).mkdir(parents=True, exist_ok=True)
        variables = sta_session.flat_environment(args, args.libs, args.sdc)
        variables["REPORT_SCOPE"] = args.scope
        for name, window in windows.items():
            variables[f"REPORT_{name.upper()}_SAIF"] = activity_for(window, name, args.saif, args.work)
        results = sta_session.run(args, "idle_power.tcl", variables, "idle_power")
        pins = sta_session.number(results, "pins", "idle_power")
        for line in results.get("annotated", []):
            window, count = line.split()
            if int(count) < ANNOTATED_SHARE * pins:
                raise InputError(f"the {window} window's activity names {count} of {pins:.0f} pins")
        if len(results.get("annotated", [])) != 2:
            raise InputError("no activity annotation count")
        busy, busy_groups = standard_cell_power(results, "busy")
        idle, idle_groups = standard_cell_power(results, "idle")
        if busy <= 0.0:
            raise InputError("no standard-cell power in the busy window")
    except InputError as error:
        print(f"FAIL  idle_power: {error}")
        return 1

    share = 100.0 * idle / busy
    passed = share <= args.max
    parasitics = "with SPEF" if args.top_spef else "without parasitics"
    for name, groups in (("busy", busy_groups), ("idle", idle_groups)):
        print(f"INFO  {name:<5} " + "  ".join(f"{group} {groups[group]['total'] * 1e3:.3f} mW"
                                              for group in ("Sequential", "Combinational", "Clock", "Macro")))
    print(f"{'PASS' if passed else 'FAIL'}  idle_power {share:.1f}% of full load "
          f"({idle * 1e3:.3f} of {busy * 1e3:.3f} mW standard-cell power, {parasitics}), limit {args.max:.0f}%")
    print(f"FIGURE idle_power_pct {share:.2f}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
