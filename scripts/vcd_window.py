#!/usr/bin/env python3
# ============================================================================
# vcd_window.py  Cuts the bench's figure windows out of a VCD
# ============================================================================

import argparse
import re
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_figures(path):
    figures = {}
    for line in open(path):
        match = re.match(r"\s*FIGURE\s+(\S+)\s+(\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_header(stream):
    """The definitions as text, and the length of one tick in seconds."""
    lines = []
    for line in stream:
        lines.append(line)
        if line.split()[:2] == ["$enddefinitions", "$end"]:
            break
    else:
        raise SystemExit("ERROR the VCD ends inside its definitions")
    text = "".join(lines)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        raise SystemExit("ERROR the VCD has no readable $timescale")
    return text, int(match.group(1)) * UNITS[match.group(2)]


class Window:
    def __init__(self, name, start, end, path, header):
        self.name = name
        self.start = start
        self.end = end
        self.path = path
        self.header = header
        self.output = None
        self.last = None
        self.changes = 0

    def open(self, values):
        self.output = open(self.path, "w")
        self.output.write(self.header)
        self.output.write("#0\n$dumpvars\n")
        self.output.writelines(values.values())
        self.output.write("$end\n")
        self.last = self.start

    def time(self, tick):
        self.output.write(f"#{tick - self.start}\n")
        self.last = tick

    def close(self):
        if self.last != self.end:
            self.output.write(f"#{self.end - self.start}\n")
        self.output.close()


# ----------------------------------------------------------------------------
# Cutting
# ----------------------------------------------------------------------------
# Times count from the start of the window. Its first values include every
# change at the start time, and later changes are kept up to and including
# the end, so a window of N clock periods holds N rising edges.
def cut(path, windows, tick_seconds):
    values = {}
    pending = sorted(windows, key=lambda window: window.start)
    active = []
    tick = 0
    with open(path) as stream:
        read_header(stream)
        for line in stream:
            first = line[:1]
            if first == "#":
                tick = int(line[1:])
                while pending and tick > pending[0].start:
                    window = pending.pop(0)
                    window.open(values)
                    active.append(window)
                for window in list(active):
                    if tick > window.end:
                        window.close()
                        active.remove(window)
                for window in active:
                    window.time(tick)
                if not pending and not active:
                    break
                continue
            if first in "01xzXZ":
                key = line[1:].strip()
            elif first in "bBrR":
                key = line.split()[-1]
            else:
                continue
            values[key] = line
            for window in active:
                window.output.write(line)
                window.changes += 1
    for window in active + pending:
        if window in pending or tick < window.end:
            raise SystemExit(f"ERROR the VCD ends at {tick * tick_seconds * 1e9:.3f} ns, "
                             f"before the end of the {window.name} window")
        window.close()


def main():
    parser = argparse.ArgumentParser(description="Cuts windows named by FIGURE lines out of a VCD.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--figures", required=True, help="log of the run that prints the FIGURE lines")
    parser.add_argument("--window", nargs=2, action="append", required=True, metavar=("NAME", "OUT"),
                        help="cut NAME_start_ns to NAME_end_ns into OUT")
    arguments = parser.parse_args()

    figures = read_figures(arguments.figures)
    with open(arguments.vcd) as stream:
        header, tick_seconds = read_header(stream)

    windows = []
    for name, out in arguments.window:
        bounds = []
        for side in ("start", "end"):
            key = f"{name}_{side}_ns"
            if key not in figures:
                print(f"ERROR {arguments.figures} has no FIGURE {key}")
                return 2
            bounds.append(round(figures[key] * 1e-9 / tick_seconds))
        if bounds[1] <= bounds[0]:
            print(f"ERROR the {name} window is empty")
            return 2
        windows.append(Window(name, bounds[0], bounds[1], out, header))

    cut(arguments.vcd, windows, tick_seconds)

    print(f"{'window':<12} {'start_ns':>12} {'end_ns':>12} {'length_ns':>11} {'changes':>11}  file")
    for window in windows:
        scale = tick_seconds * 1e9
        print(f"{window.name:<12} {window.start * scale:12.3f} {window.end * scale:12.3f} "
              f"{(window.end - window.start) * scale:11.3f} {window.changes:11d}  {window.path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
