#!/usr/bin/env python3
# ============================================================================
# floorplan_def.py  Base floorplan DEF without its standard cells
# ============================================================================
"""Write the outline, rows, tracks, region, macros, pins, blockages and
group of a floorplan DEF, for another netlist of the same block."""

import argparse
import re
import sys

KEPT_SECTIONS = {"VIAS", "REGIONS", "PINS", "BLOCKAGES", "GROUPS"}
DROPPED_SECTIONS = {"SPECIALNETS", "NETS"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", action="append", required=True,
                        help="master name of a macro to keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        lines = stream.read().splitlines()

    output = []
    section = None
    entry = []
    macros = []
    for line in lines:
        words = line.split()
        if section is None:
            if words and words[0] in KEPT_SECTIONS | DROPPED_SECTIONS | {"COMPONENTS"}:
                section = words[0]
                entry = []
                if section == "COMPONENTS":
                    continue
                if section in KEPT_SECTIONS:
                    output.append(line)
                continue
            output.append(line)
            continue

        if words[:2] == ["END", section]:
            if section == "COMPONENTS":
                output.append(f"COMPONENTS {len(macros)} ;")
                output.extend(macros)
                output.append(line)
            elif section in KEPT_SECTIONS:
                output.append(line)
            section = None
            continue

        if section in KEPT_SECTIONS:
            output.append(line)
        elif section == "COMPONENTS":
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if not match:
                    sys.exit(f"unparsed component: {text}")
                if match.group(2) in args.macro:
                    macros.append(text)

    if section is not None:
        sys.exit(f"section {section} has no END")
    found = {re.match(r"\s*-\s+\S+\s+(\S+)", text).group(1) for text in macros}
    missing = set(args.macro) - found
    if missing:
        sys.exit(f"no component of {' '.join(sorted(missing))}")
    if not any("+ FIXED" in text or "+ FIRM" in text or "+ PLACED" in text for text in macros):
        sys.exit("no macro is placed")

    with open(args.out, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"{len(macros)} macros kept in {args.out}")


if __name__ == "__main__":
    main()
