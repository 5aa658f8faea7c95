#!/usr/bin/env python3
# ============================================================================
# compare_floorplan.py  Floorplan sections of two DEF files compared
# ============================================================================
"""Compare the outline, rows, tracks, macros, pins, blockages, supply
nets and regions of two DEF files; exit 1 on any difference."""

import argparse
import re
import sys

SECTIONS = ("PINS", "BLOCKAGES", "SPECIALNETS", "REGIONS")


def floorplan(path):
    with open(path) as stream:
        text = stream.read()
    parts = {}
    die = re.search(r"^DIEAREA .*$", text, re.M)
    if not die:
        sys.exit(f"{path}: no DIEAREA")
    parts["outline"] = die.group(0)
    parts["rows"] = "\n".join(re.findall(r"^ROW .*$", text, re.M))
    parts["tracks"] = "\n".join(re.findall(r"^TRACKS .*$", text, re.M))
    parts["macros"] = "\n".join(sorted(re.findall(r"^ *- \S+ RM_\S+ .*$", text, re.M)))
    for name in SECTIONS:
        match = re.search(rf"^{name} \d+ ;.*?^END {name}$", text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        parts[name.lower()] = match.group(0)
    for name, value in parts.items():
        if not value:
            sys.exit(f"{path}: {name} is empty")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = floorplan(args.reference)
    candidate = floorplan(args.candidate)
    differ = 0
    for name, value in reference.items():
        same = candidate[name] == value
        differ += not same
        lines = value.count("\n") + 1
        print(f"{name:12s} {lines:8d} lines  {'same' if same else 'DIFFERENT'}")
    if differ:
        print(f"FAIL: {differ} floorplan sections differ")
        return 1
    print("PASS: outline, rows, tracks, macros, pins, blockages, supply nets and regions are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
