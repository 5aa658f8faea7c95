#!/usr/bin/env python3
# ============================================================================
# trial_table.py  Trials of the low-power version against the reference
# ============================================================================
"""Tables of standard-cell power, timing by class, clock arrivals and counts
of each trial against the reference, all at the same stage. A candidate
that saves less than 1% of the reference's standard-cell power is marked
dropped."""

import argparse
import json
import sys

THRESHOLD = 0.01
CORNERS = ("slow", "typical", "fast")


def load(path):
    figures = json.load(open(path))
    for key in ("full_load", "idle_ratio", "classes", "arrivals", "port_spread", "counts", "stage"):
        if key not in figures:
            print(f"TRIAL TABLE FAIL: {path} has no {key}")
            sys.exit(1)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--trial", action="append", required=True)
    args = parser.parse_args()

    reference = load(args.reference)
    trials = [load(path) for path in args.trial]
    for trial in trials:
        if trial["stage"] != reference["stage"]:
            print(f"TRIAL TABLE FAIL: {trial['name']} is at {trial['stage']}, the reference at {reference['stage']}")
            return 1
    builds = [reference] + trials
    base = reference["full_load"]["standard_cells"]

    print(f"Trials at {reference['stage']} against {reference['name']}: workload at the typical corner, "
          f"placement estimate, glitch power left out")
    print()
    print("Standard-cell power of the full-load window (mW)")
    print(f"  {'build':<12} {'cells_mW':>9} {'saved_mW':>9} {'saved':>7} {'clock':>7} {'seq':>7} {'comb':>7} "
          f"{'macro':>7} {'idle':>6}  verdict")
    for build in builds:
        power = build["full_load"]
        saved = base - power["standard_cells"]
        if build is reference:
            verdict = "reference"
        elif saved >= THRESHOLD * base:
            verdict = "saves 1% or more"
        else:
            verdict = "dropped, under 1%"
        print(f"  {build['name']:<12} {power['standard_cells']:9.3f} {saved:9.3f} {100 * saved / base:6.1f}% "
              f"{power['clock']:7.3f} {power['sequential']:7.3f} {power['combinational']:7.3f} {power['macro']:7.3f} "
              f"{100 * build['idle_ratio']:5.1f}%  {verdict}")
    print()

    print("Worst setup slack at the slow corner by class, and worst hold at the fast corner (ns)")
    names = list(reference["classes"])
    for trial in trials:
        names += [name for name in trial["classes"] if name not in names]
    header = "".join(f" {build['name'][:12]:>12}" for build in builds)
    print(f"  {'class':<24}{header}")
    for name in names:
        cells = []
        for build in builds:
            value = build["classes"].get(name, {})
            setup = value.get("setup_slow")
            hold = value.get("hold_fast")
            text = (f"{setup:+.3f}" if setup is not None else "-") + "/" + (f"{hold:+.3f}" if hold is not None else "-")
            cells.append(f" {text:>12}")
        print(f"  {name:<24}{''.join(cells)}")
    print()

    print("Mean register clock arrival and port-register spread (ns)")
    print(f"  {'build':<12} {'clock':<8}" + "".join(f" {corner:>8}" for corner in CORNERS)
          + "".join(f" {'d_' + corner[:4]:>8}" for corner in CORNERS) + f" {'spread':>8}")
    for build in builds:
        for clock in ("clk_core", "clk_apb"):
            values = [build["arrivals"][f"{clock} {corner}"] for corner in CORNERS]
            deltas = [value - reference["arrivals"][f"{clock} {corner}"] for value, corner in zip(values, CORNERS)]
            spread = max(build["port_spread"][f"{clock} {corner}"] for corner in CORNERS)
            print(f"  {build['name']:<12} {clock:<8}" + "".join(f" {value:8.3f}" for value in values)
                  + "".join(f" {delta:+8.3f}" for delta in deltas) + f" {spread:8.3f}")
    print()

    print("Counts")
    keys = list(reference["counts"])
    print(f"  {'build':<12}" + "".join(f" {key:>13}" for key in keys))
    for build in builds:
        print(f"  {build['name']:<12}" + "".join(f" {build['counts'].get(key, 0):13d}" for key in keys))
    return 0


if __name__ == "__main__":
    sys.exit(main())
