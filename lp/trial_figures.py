#!/usr/bin/env python3
# ============================================================================
# trial_figures.py  Figures of one trial build at one stage
# ============================================================================
"""Collects the power of the full-load and idle windows, the timing by path
class, the clock arrivals, the port-register spread and the counts of one
build at one stage into a JSON file. Fails on a missing group, section or
line."""

import argparse
import json
import re
import sys

GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Total")


def fail(message):
    print(f"TRIAL FIGURES FAIL: {message}")
    sys.exit(1)


def read_power(path):
    groups = json.load(open(path))
    power = {}
    for group in GROUPS:
        if group not in groups or "total" not in groups[group]:
            fail(f"{path} has no {group} group")
        power[group.lower()] = groups[group]["total"] * 1e3
    power["standard_cells"] = power["total"] - power["macro"]
    return power


def read_section(lines, title, header=True):
    """Rows of one table of a report, from its title (and header line) to
    the next blank line or title."""
    for index, line in enumerate(lines):
        if line.strip() == title:
            rows = []
            for row in lines[index + (2 if header else 1):]:
                if not row.startswith("  "):
                    break
                rows.append(row.split())
            if not rows:
                fail(f"section '{title}' is empty")
            return rows
    fail(f"no section '{title}'")


def read_classes(path):
    lines = open(path).read().splitlines()
    classes = {}
    for title, key in (("Setup by class, func, slow corner", "setup_slow"),
                       ("Hold by class, func, fast corner", "hold_fast")):
        for row in read_section(lines, title):
            # class names hold spaces: the five figures and the endpoint end the row
            if len(row) < 6:
                fail(f"{path}: short row {' '.join(row)}")
            name = " ".join(row[:-5])
            classes.setdefault(name, {})[key] = float(row[-4])
    return classes


def read_measure(path):
    lines = open(path).read().splitlines()
    arrivals, spread = {}, {}
    for row in read_section(lines, "Register clock arrival, midway between early and late (ns)"):
        arrivals[f"{row[0]} {row[1]}"] = float(row[3])
    for row in read_section(lines, "Port registers around their mean arrival (ns)"):
        spread[f"{row[0]} {row[1]}"] = float(row[6])
    counts = {row[0]: int(row[1]) for row in read_section(lines, "Counts", header=False)}
    if "cells" not in counts:
        fail(f"{path}: no cell count")
    for clock in ("clk_core", "clk_apb"):
        for corner in ("slow", "typical", "fast"):
            if f"{clock} {corner}" not in arrivals or f"{clock} {corner}" not in spread:
                fail(f"{path}: no arrival or spread of {clock} at {corner}")
    return arrivals, spread, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--measure", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--full", required=True, help="power of the full-load window (JSON)")
    parser.add_argument("--idle", required=True, help="power of the idle window (JSON)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    full = read_power(args.full)
    idle = read_power(args.idle)
    arrivals, spread, counts = read_measure(args.measure)
    figures = {
        "name": args.name,
        "stage": args.stage,
        "full_load": full,
        "idle": idle,
        "idle_ratio": idle["standard_cells"] / full["standard_cells"],
        "classes": read_classes(args.classes),
        "arrivals": arrivals,
        "port_spread": spread,
        "counts": counts,
    }
    json.dump(figures, open(args.out, "w"), indent=1, sort_keys=True)
    print(f"{args.name} {args.stage}: standard cells {full['standard_cells']:.3f} mW, "
          f"idle {100 * figures['idle_ratio']:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
