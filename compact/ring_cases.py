#!/usr/bin/env python3
# ============================================================================
# ring_cases.py  Ring read and SRAM bit cases from simulation dumps
# ============================================================================

import argparse
import os
import re
import sys

ROWS = 512
WRAP_ROWS = (508, 509, 510, 511, 0, 1, 2, 3)

RING_SIGNALS = ("clk", "clk_ring", "rst_n", "capture_allowed", "cap_req_valid", "cap_req_ready",
                "request_addr", "request_taken")
MACRO_SIGNALS = ("A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_DOUT")
MACROS = {"lower": ("u_ring_ram_lower", 64), "upper": ("u_ring_ram_upper", 16)}


class Bits:
    """Seen at 0 and 1, rising and falling, over a series of samples."""

    def __init__(self, width):
        self.width = width
        self.seen0 = self.seen1 = self.rise = self.fall = 0
        self.last_value = self.last_known = 0
        self.samples = 0

    def sample(self, text):
        value, known = parse_bits(text, self.width)
        self.seen0 |= known & ~value
        self.seen1 |= known & value
        common = known & self.last_known
        self.rise |= common & ~self.last_value & value
        self.fall |= common & self.last_value & ~value
        self.last_value, self.last_known = value, known
        self.samples += 1

    def merge(self, other):
        self.seen0 |= other.seen0
        self.seen1 |= other.seen1
        self.rise |= other.rise
        self.fall |= other.fall
        self.samples += other.samples

    def complete(self):
        return self.seen0 & self.seen1 & self.rise & self.fall

    def count(self):
        return bin(self.complete()).count("1")

    def missing(self):
        full = (1 << self.width) - 1
        found = []
        for name, flags in (("0", self.seen0), ("1", self.seen1), ("rise", self.rise),
                            ("fall", self.fall)):
            lacking = full & ~flags
            if lacking:
                found.append("%s never %s" % (bit_list(lacking, self.width), name))
        return found


def parse_bits(text, width):
    """Value and known-bit mask of a VCD vector, x and z unknown."""
    if len(text) < width:
        pad = text[0] if text[0] in "xXzZ" else "0"
        text = pad * (width - len(text)) + text
    text = text[-width:]
    value = int(text.translate(str.maketrans("xXzZ", "0000")), 2)
    known = int(re.sub(r"[01]", "1", text.translate(str.maketrans("xXzZ", "0000"))), 2)
    return value, known


def bit_list(mask, width):
    bits = [bit for bit in range(width) if mask >> bit & 1]
    return ("bit " if len(bits) == 1 else "bits ") + row_ranges(bits)


def row_ranges(rows):
    rows = sorted(set(rows))
    if not rows:
        return "none"
    spans = []
    start = previous = rows[0]
    for row in rows[1:]:
        if row != previous + 1:
            spans.append((start, previous))
            start = row
        previous = row
    spans.append((start, previous))
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


# ----------------------------------------------------------------------------
# Dump reading
# ----------------------------------------------------------------------------

def read_header(stream, scope):
    """Identifier codes of the wanted signals, keyed by their names."""
    wanted = {(scope, name): name for name in RING_SIGNALS}
    for side, (instance, _) in MACROS.items():
        for name in MACRO_SIGNALS:
            wanted[(scope + "." + instance + ".u_macro", name)] = side + "." + name
    path = []
    codes = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            key = (".".join(path), words[4])
            if key in wanted:
                codes.setdefault(words[3], []).append(wanted[key])
        elif words[0] == "$enddefinitions":
            break
    found = {name for names in codes.values() for name in names}
    lacking = sorted(set(wanted.values()) - found)
    if lacking:
        raise ValueError("no %s under %s" % (", ".join(lacking), scope))
    return codes


class Run:
    def __init__(self, name):
        self.name = name
        self.accepted = 0
        self.reads = 0
        self.writes = 0
        self.pair_rows = {pair: set() for pair in range(4)}
        self.acquisitions = 0
        self.wrapped = 0
        self.wrap_rows = set()
        self.wrap_both = False
        self.din = {side: Bits(width) for side, (_, width) in MACROS.items()}
        self.dout = {side: Bits(width) for side, (_, width) in MACROS.items()}
        self.errors = []


def scan(path, scope):
    run = Run(os.path.splitext(os.path.basename(path))[0])
    with open(path) as stream:
        codes = read_header(stream, scope)
        state = {}
        changes = {}

        # acquisition under way: written since the last read, reset or idle
        last_row = None
        wraps = 0
        reads_since_write = False
        idle_since_write = False
        epoch_rows = set()

        def flush():
            nonlocal last_row, wraps, reads_since_write, idle_since_write, epoch_rows
            rising = {name for name in ("clk", "clk_ring")
                      if changes.get(name) == "1" and state.get(name) == "0"}
            read = False

            # state still holds the values before the edge
            if "clk" in rising and state.get("cap_req_valid") == "1" and state.get("cap_req_ready") == "1":
                run.accepted += 1

            if "clk_ring" in rising:
                enable = state.get("lower.A_MEN") == "1"
                write = state.get("lower.A_WEN") == "1"
                if enable and any(state.get(side + "." + name) != state.get("lower." + name)
                                  for side in MACROS for name in ("A_MEN", "A_WEN", "A_ADDR")):
                    run.errors.append("the two SRAMs differ in enable, write or address")
                if enable and write:
                    run.writes += 1
                    row = int(state["lower.A_ADDR"], 2)
                    contiguous = last_row is not None and row == (last_row + 1) % ROWS
                    if not contiguous or reads_since_write or idle_since_write:
                        close_epoch(run, wraps, epoch_rows)
                        wraps = 0
                        epoch_rows = set()
                    elif last_row == ROWS - 1:
                        wraps += 1
                    last_row = row
                    reads_since_write = idle_since_write = False
                    for side in MACROS:
                        run.din[side].sample(state[side + ".A_DIN"])
                elif enable:
                    run.reads += 1
                    if state.get("request_taken") != "1":
                        run.errors.append("an SRAM read without request_taken")
                    row = int(state["lower.A_ADDR"], 2)
                    pair = int(state["request_addr"][-2:].rjust(2, "0"), 2)
                    run.pair_rows[pair].add(row)
                    epoch_rows.add(row)
                    reads_since_write = True
                    read = True

            state.update(changes)
            changes.clear()
            if state.get("rst_n") == "0" or state.get("capture_allowed") == "1":
                idle_since_write = True

            # The macro model loads A_DOUT with a nonblocking assignment at the
            # read edge, so the word is taken after that edge's changes.
            if read:
                for side in MACROS:
                    run.dout[side].sample(state[side + ".A_DOUT"])

        for line in stream:
            first = line[:1]
            if first == "#":
                flush()
            elif first in "01xXzZ":
                names = codes.get(line[1:].strip())
                if names:
                    for name in names:
                        changes[name] = line[0]
            elif first in "bB":
                value, _, code = line[1:].partition(" ")
                names = codes.get(code.strip())
                if names:
                    for name in names:
                        changes[name] = value
        flush()
        close_epoch(run, wraps, epoch_rows)
    return run


def close_epoch(run, wraps, rows):
    if wraps == 0 and not rows:
        return
    run.acquisitions += 1
    if wraps:
        run.wrapped += 1
        run.wrap_rows |= rows & set(WRAP_ROWS)
        if ROWS - 1 in rows and 0 in rows:
            run.wrap_both = True


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def bits_cell(bits):
    return "%d+%d" % (bits["lower"].count(), bits["upper"].count())


def wrap_cell(rows):
    order = [row for row in WRAP_ROWS if row in rows]
    return ",".join(str(row) for row in order) if order else "-"


def main():
    parser = argparse.ArgumentParser(description="Ring read and SRAM bit cases of simulation dumps")
    parser.add_argument("vcds", nargs="+")
    parser.add_argument("--scope", default="tb_puppis_trig.dut.u_ring")
    args = parser.parse_args()

    runs = []
    failures = []
    for path in args.vcds:
        try:
            runs.append(scan(path, args.scope))
        except (OSError, ValueError) as error:
            failures.append("%s: %s" % (path, error))

    line = "%-16s %7s %7s %7s  %-18s %4s %5s  %-36s %6s %6s"
    header = line % ("run", "writes", "reads", "accept", "pair 3 rows", "acq", "wrap", "rows read at the wrap",
                     "din", "dout")
    rule = "-" * len(header)
    print(header)
    print(rule)
    for run in runs:
        print(line % (run.name, run.writes, run.reads, run.accepted, row_ranges(run.pair_rows[3]),
                      run.acquisitions, run.wrapped,
                      wrap_cell(run.wrap_rows) + (" (511 and 0)" if run.wrap_both else ""),
                      bits_cell(run.din), bits_cell(run.dout)))
        for error in sorted(set(run.errors)):
            failures.append("%s: %s" % (run.name, error))
        if run.reads != run.accepted:
            failures.append("%s: %d requests accepted but %d SRAM reads" % (run.name, run.accepted, run.reads))

    union = {"din": {}, "dout": {}}
    for kind in union:
        for side, (_, width) in MACROS.items():
            union[kind][side] = Bits(width)
            for run in runs:
                union[kind][side].merge(getattr(run, kind)[side])
    pair_rows = set().union(*(run.pair_rows[3] for run in runs))
    pair_runs = [run.name for run in runs if run.pair_rows[3]]
    wrap_runs = [run.name for run in runs if run.wrap_both]
    print(rule)
    print(line % ("union", sum(r.writes for r in runs), sum(r.reads for r in runs),
                  sum(r.accepted for r in runs), row_ranges(pair_rows), sum(r.acquisitions for r in runs),
                  sum(r.wrapped for r in runs), "511 and 0 in %d runs" % len(wrap_runs),
                  bits_cell(union["din"]), bits_cell(union["dout"])))
    print()
    print("acq and wrap count acquisitions and those that wrapped, din and dout the bits of the")
    print("lower and upper SRAM seen at 0 and 1, rising and falling (of 64+16).")
    print("case a: lane pair 3 read in %s" % (" ".join(pair_runs) or "no run"))
    print("case b: rows 511 and 0 of a wrapped acquisition read in %s" % (" ".join(wrap_runs) or "no run"))

    if not runs:
        failures.append("no dump could be read")
    if runs and not pair_runs:
        failures.append("case a: no capture read of lane pair 3")
    if runs and not wrap_runs:
        failures.append("case b: no wrapped acquisition read at rows 511 and 0")
    for kind, port in (("din", "A_DIN"), ("dout", "A_DOUT")):
        for side, (instance, _) in MACROS.items():
            for text in union[kind][side].missing():
                failures.append("case c: %s.u_macro.%s %s" % (instance, port, text))

    for failure in failures:
        print("FAIL " + failure)
    print("RING CASES FAIL" if failures else "RING CASES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
