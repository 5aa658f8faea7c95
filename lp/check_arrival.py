#!/usr/bin/env python3
# ============================================================================
# check_arrival.py  Clock arrival of the version against release 1.1
# ============================================================================
"""Mean register clock arrival of each clock in func at every corner, from
the sign-off reports of the version and of release 1.1's base revision.
Each must lie within the tolerance of release 1.1's; exit 1 otherwise."""

import argparse
import json
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def arrivals(path):
    try:
        report = json.load(open(path))
        figures = report["checks"]["clocks"]["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: {path} gives no clock arrivals ({error})")
    found = {}
    for name, figure in figures.items():
        match = re.fullmatch(r"clock_arrival_(\w+?)_func_(\w+)_ns", name)
        if match:
            found[(match.group(1), match.group(2))] = figure["value"]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--version", required=True, help="the version's sign-off report.json")
    parser.add_argument("--reference", required=True, help="release 1.1's sign-off report.json")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--shift-ps", type=float, default=0.0, help="added to every reference arrival")
    args = parser.parse_args()

    version = arrivals(args.version)
    reference = arrivals(args.reference)
    faults = []
    print(f"Mean register clock arrival in func (ns), tolerance {args.tolerance_ps:.0f} ps")
    print(f"  {'clock':9s} {'corner':16s} {'release 1.1':>11s} {'version':>8s} {'change ps':>9s}")
    for clock in args.clock:
        for corner in CORNERS:
            key = (clock, corner)
            if key not in version or key not in reference:
                faults.append(f"{clock} at {corner} has no arrival in both reports")
                continue
            before = reference[key] + args.shift_ps / 1000.0
            after = version[key]
            change = (after - before) * 1000.0
            print(f"  {clock:9s} {corner:16s} {before:11.3f} {after:8.3f} {change:+9.0f}")
            if abs(change) > args.tolerance_ps:
                faults.append(f"{clock} at {corner} arrives {change:+.0f} ps from release 1.1's")
    if args.shift_ps:
        print(f"release 1.1's arrivals moved by {args.shift_ps:+.0f} ps")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: every arrival within {args.tolerance_ps:.0f} ps of release 1.1's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
