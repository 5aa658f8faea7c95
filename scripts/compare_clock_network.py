#!/usr/bin/env python3
# ============================================================================
# compare_clock_network.py  Clock network of the base against the ECO
# ============================================================================

import argparse
import math
import sys

ROOTS = ["clk_core", "clk_apb"]


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
def read_table(path):
    """Cells and nets of one table written by clock_network.tcl."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")

    cells = {}
    nets = {}
    end = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if end is not None:
            raise TableError(f"{where}: record after the end line")

        if words[0] == "cell" and len(words) == 7:
            roots, name, master, x, y, orient = words[1:]
            try:
                location = (round(float(x), 3), round(float(y), 3))
            except ValueError:
                location = (math.nan, math.nan)
            if not all(math.isfinite(value) for value in location):
                raise TableError(f"{where}: location is not a number: {line.strip()}")
            if name in cells:
                raise TableError(f"{where}: cell {name} listed twice")
            if not set(roots.split(",")) <= set(ROOTS):
                raise TableError(f"{where}: unknown clock root {roots}")
            cells[name] = {"roots": roots.split(","), "master": master,
                           "location": location, "orientation": orient}

        elif words[0] == "net" and len(words) >= 5 and words[4].isdigit():
            roots, name, driver, count = words[1:5]
            sinks = words[5:]
            if int(count) != len(sinks):
                raise TableError(f"{where}: net {name} counts {count} sinks but lists {len(sinks)}")
            if name in nets:
                raise TableError(f"{where}: net {name} listed twice")
            if not set(roots.split(",")) <= set(ROOTS):
                raise TableError(f"{where}: unknown clock root {roots}")
            nets[name] = {"roots": roots.split(","), "driver": driver, "sinks": sorted(sinks)}

        elif words[0] == "end" and len(words) == 5 and words[2] == "cells" and words[4] == "nets":
            end = (words[1], words[3])

        else:
            raise TableError(f"{where}: cannot parse: {line.strip()}")

    if not any(line.strip() for line in lines):
        raise TableError(f"{path}: the table is empty")
    if end is None:
        raise TableError(f"{path}: no end line, the table is incomplete")
    if end != (str(len(cells)), str(len(nets))):
        raise TableError(f"{path}: end line counts {end[0]} cells and {end[1]} nets, "
                         f"the table holds {len(cells)} and {len(nets)}")
    if not cells or not nets:
        raise TableError(f"{path}: no clock-network cells or nets")
    for root in ROOTS:
        if not any(root in net["roots"] for net in nets.values()):
            raise TableError(f"{path}: no net on clock root {root}")
    return cells, nets


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def instance(pin):
    return pin.rsplit("/", 1)[0].replace("\\", "")


def cell_changes(base, eco):
    if base is None:
        return ["added"]
    if eco is None:
        return ["removed"]
    return [name for name in ("master", "location", "orientation") if base[name] != eco[name]]


def net_changes(base, eco):
    if base is None:
        return ["added"]
    if eco is None:
        return ["removed"]
    return [name for name in ("driver", "sinks") if base[name] != eco[name]]


def cell_columns(cell):
    if cell is None:
        return ["-", "-", "-", "-"]
    x, y = cell["location"]
    return [cell["master"], f"{x:.3f}", f"{y:.3f}", cell["orientation"]]


def compare(base_cells, base_nets, eco_cells, eco_nets, new_registers=(), names=("base", "ECO")):
    """Full report, the rows that differ, the summary and the count of differences."""
    report = []
    differing = []
    first, second = names

    cell_format = "{:<44} {:<20} {:>10} {:>10} {:<6} | {:<20} {:>10} {:>10} {:<6} | {}"
    header = cell_format.format("instance", f"{first} master", "x", "y", "orient",
                                f"{second} master", "x", "y", "orient", "result")
    report += [f"Clock-network cells, {first} against {second} (locations in um)", "",
               header, "-" * len(header)]
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    cells_differ = 0
    for name in sorted(set(base_cells) | set(eco_cells)):
        base = base_cells.get(name)
        eco = eco_cells.get(name)
        changes = cell_changes(base, eco)
        line = cell_format.format(name, *cell_columns(base), *cell_columns(eco),
                                  ", ".join(changes) or "same")
        report.append(line)
        if not changes:
            continue
        if not cells_differ:
            differing.append(header)
        differing.append(line)
        cells_differ += 1
        if changes[0] in ("added", "removed"):
            counts[changes[0]] += 1
        if "master" in changes:
            counts["resized"] += 1
        if "location" in changes or "orientation" in changes:
            counts["moved"] += 1

    net_format = "{:<44} {:>10} {:>10}   {}"
    header = net_format.format("net", f"{first} sinks", f"{second} sinks", "result")
    report += ["", "Clock-network nets and their sink pins", "", header, "-" * len(header)]
    nets_differ = 0
    new_sinks = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        base = base_nets.get(name)
        eco = eco_nets.get(name)
        changes = net_changes(base, eco)

        # A sink that only the later table has is allowed where it is the
        # clock pin of a named new register. The tables keep the database's
        # escaped brackets.
        if changes == ["sinks"]:
            added = set(eco["sinks"]) - set(base["sinks"])
            if set(base["sinks"]) <= set(eco["sinks"]) and \
                    all(instance(pin) in new_registers for pin in added):
                new_sinks += [(pin, name) for pin in sorted(added)]
                report.append(net_format.format(name, len(base["sinks"]), len(eco["sinks"]), "new registers"))
                report += [f"    new register: {pin}" for pin in sorted(added)]
                continue
        lines = [net_format.format(name, len(base["sinks"]) if base else "-",
                                   len(eco["sinks"]) if eco else "-", ", ".join(changes) or "same")]
        if "sinks" in changes:
            lines += [f"    only in {first}: {pin}" for pin in sorted(set(base["sinks"]) - set(eco["sinks"]))]
            lines += [f"    only in {second}: {pin}" for pin in sorted(set(eco["sinks"]) - set(base["sinks"]))]
        if "driver" in changes:
            lines.append(f"    driver {base['driver']} in {first}, {eco['driver']} in {second}")
        report += lines
        if not changes:
            continue
        if not nets_differ:
            differing += ["", header]
        differing += lines
        nets_differ += 1

    # A cell behind the test clock multiplexer is reached from both ports
    root_format = "{:<10} {:>10} {:>10} {:>12} {:>12}"
    roots = [root_format.format("root", f"{first} cells", f"{second} cells", f"{first} sinks", f"{second} sinks")]
    for root in ROOTS:
        roots.append(root_format.format(
            root,
            sum(root in cell["roots"] for cell in base_cells.values()),
            sum(root in cell["roots"] for cell in eco_cells.values()),
            sum(len(net["sinks"]) for net in base_nets.values() if root in net["roots"]),
            sum(len(net["sinks"]) for net in eco_nets.values() if root in net["roots"])))
    report += ["", "Cells and sink pins by clock root", ""] + roots

    summary = (f"summary: clock-network cells {len(base_cells)} {first}, {len(eco_cells)} {second}, "
               f"{cells_differ} differ (added {counts['added']}, removed {counts['removed']}, "
               f"resized {counts['resized']}, moved {counts['moved']}); "
               f"sink nets {len(base_nets)} {first}, {len(eco_nets)} {second}, {nets_differ} differ")
    if new_registers:
        listed = [f"  {pin} on {net}" for pin, net in new_sinks]
        found = {instance(pin) for pin, _ in new_sinks}
        missing = sorted(set(new_registers) - found)
        summary = "\n".join([f"new register sinks: {len(new_sinks)}"] + listed +
                             [f"  missing: {name}" for name in missing] + [summary])
        nets_differ += len(missing)
    return report + ["", summary], differing + [""] + roots + ["", summary], cells_differ + nets_differ


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compares the clock-network tables of two revisions.")
    parser.add_argument("--base", required=True, help="table of the base revision")
    parser.add_argument("--eco", required=True, help="table of the ECO revision")
    parser.add_argument("--report", help="file for the full side-by-side report")
    parser.add_argument("--new-registers", help="file naming the registers that the later table may add as sinks")
    parser.add_argument("--names", default="base,ECO", help="labels of the two tables")
    args = parser.parse_args()

    new_registers = []
    if args.new_registers:
        new_registers = [line.split()[0] for line in open(args.new_registers)
                         if line.strip() and not line.startswith("#")]
        if not new_registers:
            print(f"FAIL {args.new_registers} names no register", file=sys.stderr)
            return 2

    try:
        base_cells, base_nets = read_table(args.base)
        eco_cells, eco_nets = read_table(args.eco)
    except TableError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 2

    report, excerpt, difference_count = compare(base_cells, base_nets, eco_cells, eco_nets,
                                                new_registers, tuple(args.names.split(",")))
    if args.report:
        with open(args.report, "w") as channel:
            channel.write("\n".join(report) + "\n")
        print("\n".join(excerpt).lstrip("\n"))
    else:
        print("\n".join(report))
    return 1 if difference_count else 0


if __name__ == "__main__":
    sys.exit(main())
