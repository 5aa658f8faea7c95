#!/usr/bin/env python3
# ============================================================================
# idle_power.py  Holds idle standard-cell power to its share of full load
# ============================================================================

import argparse
import json
import re
import sys

IDLE_LIMIT  = 0.15
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def read_figures(path):
    figures = {}
    for line in open(path):
        match = re.match(r"\s*FIGURE\s+(\S+)\s+(\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_power(path):
    """Power by group in mW, with the standard cells apart from the macros."""
    groups = json.load(open(path))
    power = {group: groups[group]["total"] * 1e3 for group in groups}
    power["cells"] = sum(power[group] for group in CELL_GROUPS)
    return power


def main():
    parser = argparse.ArgumentParser(description="Compares idle with full-load standard-cell power.")
    parser.add_argument("--full", required=True, help="power report of the full-load window (JSON)")
    parser.add_argument("--idle", required=True, help="power report of the idle window (JSON)")
    parser.add_argument("--figures", required=True, help="log of the workload run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--wires", required=True, help="what the wire loads came from")
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    figures = read_figures(arguments.figures)
    windows = {"full_load": read_power(arguments.full), "idle": read_power(arguments.idle)}
    ratio = windows["idle"]["cells"] / windows["full_load"]["cells"]

    print(f"netlist  {arguments.netlist}")
    print(f"wires    {arguments.wires}")
    print(f"corner   {arguments.corner}")
    print()
    print(f"{'window':<10} {'start_ns':>10} {'end_ns':>10} {'seq_mw':>8} {'comb_mw':>8} {'clock_mw':>8} "
          f"{'cells_mw':>9} {'macro_mw':>9}")
    for name, power in windows.items():
        start = figures.get(f"{name}_start_ns", float("nan"))
        end = figures.get(f"{name}_end_ns", float("nan"))
        print(f"{name:<10} {start:10.1f} {end:10.1f} {power['Sequential']:8.3f} {power['Combinational']:8.3f} "
              f"{power['Clock']:8.3f} {power['cells']:9.3f} {power['Macro']:9.3f}")
    print()
    print(f"idle/full_load (standard cells)  {100 * ratio:.1f}%, limit {100 * IDLE_LIMIT:.0f}%")
    if ratio > IDLE_LIMIT:
        print("IDLE POWER FAIL")
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
