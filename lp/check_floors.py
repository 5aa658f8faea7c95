#!/usr/bin/env python3
# ============================================================================
# check_floors.py  Worst setup slack by class against its floor
# ============================================================================
"""Worst setup slack of each path class in func at the slow corner, read
from the class reports of grade/classes.tcl. The floor of a class is the
smaller of release 1.1's figure and the cap, unless given outright. The
version's figure must reach the floor; exit 1 otherwise. The flow's figure
is shown beside it, with classes where the two differ by more than 0.1 ns
marked."""

import argparse
import re
import sys

TITLE = "Setup by class, func, slow corner"
DIFFERENCE = 0.1


def classes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if TITLE not in lines:
        sys.exit(f"FAIL: {path} has no table '{TITLE}'")
    found = {}
    for line in lines[lines.index(TITLE) + 2:]:
        match = re.match(r"  (\S.*?)\s+(\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(-?\d+\.\d+)  (\S+)$", line)
        if not match:
            break
        found[match.group(1)] = float(match.group(3))
    if not found:
        sys.exit(f"FAIL: {path} lists no class under '{TITLE}'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--version", required=True, help="the version's classes on sign-off parasitics")
    parser.add_argument("--flow", required=True, help="the version's classes on the flow's extraction")
    parser.add_argument("--release", required=True, help="release 1.1's classes on sign-off parasitics")
    parser.add_argument("--cap-ns", type=float, required=True)
    parser.add_argument("--floor", action="append", default=[], help="CLASS=NS, a floor given outright")
    args = parser.parse_args()

    version = classes(args.version)
    flow = classes(args.flow)
    release = classes(args.release)
    given = {}
    for item in args.floor:
        name, _, value = item.rpartition("=")
        given[name] = float(value)

    faults = []
    for name in sorted(set(given) - set(version)):
        faults.append(f"{name} is no class of the version")
    if set(version) != set(flow):
        faults.append(f"the flow's classes differ: {sorted(set(version) ^ set(flow))}")

    print(f"Worst setup slack by class, func, slow corner (ns); floors capped at {args.cap_ns:.1f} ns")
    print(f"  {'class':24s} {'release 1.1':>11s} {'floor':>6s} {'sign-off':>8s} {'flow':>7s} {'flow-so':>7s}")
    for name, slack in version.items():
        if name in given:
            floor = given[name]
        elif name in release:
            floor = min(release[name], args.cap_ns)
        else:
            faults.append(f"{name} has no release 1.1 figure")
            continue
        flow_slack = flow.get(name)
        difference = "" if flow_slack is None else f"{flow_slack - slack:+7.3f}"
        mark = " *" if flow_slack is not None and abs(flow_slack - slack) > DIFFERENCE else ""
        before = f"{release[name]:+11.3f}" if name in release else f"{'--':>11s}"
        flow_text = f"{flow_slack:+7.3f}" if flow_slack is not None else f"{'--':>7s}"
        print(f"  {name:24s} {before} {floor:6.3f} {slack:+8.3f} {flow_text} {difference:>7s}{mark}")
        if slack < floor:
            faults.append(f"{name} {slack:+.3f} ns is below its floor of {floor:.3f} ns")
    print(f"* the flow and sign-off differ by more than {DIFFERENCE} ns")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print("PASS: every class at or above its floor")
    return 0


if __name__ == "__main__":
    sys.exit(main())
