#!/usr/bin/env python3
# ============================================================================
# check_area.py  Standard-cell area of the grade against its budget
# ============================================================================
"""Sums the area of the placed standard cells of a DEF, fill cells left
out, and holds it to the grade's budget; exit 1 over the budget."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import read_lefs, sections  # noqa: E402

FILL = re.compile(r"^sg13g2_fill_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--budget", type=float, required=True, help="most standard-cell area, um2")
    parser.add_argument("--core", type=float, required=True, help="share of the core that the budget is")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    found = sections(open(arguments.def_file).read())
    if "COMPONENTS" not in found:
        sys.exit(f"{arguments.def_file}: no COMPONENTS section")

    cells = fill = macros = 0
    cell_area = macro_area = 0.0
    for item in found["COMPONENTS"]:
        words = item.split()
        if words[0] != "-":
            continue
        master = words[2]
        if master not in masters:
            sys.exit(f"{arguments.def_file}: no LEF view of {master}")
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macros += 1
            macro_area += width * height
        elif FILL.match(master):
            fill += 1
        else:
            cells += 1
            cell_area += width * height

    print(f"standard cells   {cells:8d}  {cell_area:12,.0f} um2  (fill cells left out: {fill})")
    print(f"SRAMs            {macros:8d}  {macro_area:12,.0f} um2")
    print(f"budget                     {arguments.budget:12,.0f} um2  ({100 * arguments.core:.0f}% of the core)")
    if cell_area > arguments.budget:
        print(f"AREA FAIL: {cell_area - arguments.budget:,.0f} um2 over the budget")
        return 1
    print(f"AREA PASS: {arguments.budget - cell_area:,.0f} um2 under the budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
