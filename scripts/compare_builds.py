#!/usr/bin/env python3
# ============================================================================
# compare_builds.py  Layout outputs of two build folders compared
# ============================================================================
"""Compares the netlists, DEFs, GDS files, scan chains and hand-off views
of the named configurations in two build folders. GDS files are compared
record by record with the time stamps of libraries and cells left out.
Exit 1 on any difference or missing file."""

import argparse
import pathlib
import struct
import sys

PATTERNS = ("*.v", "*.def", "*.gds", "scan_chains.txt", "views/*.v", "views/*.gds", "views/*.lef",
            "views/*.lib", "views/*.spef", "views/*.sdc")
TIMED_RECORDS = (0x0102, 0x0502)  # BGNLIB and BGNSTR carry modification and access times


def gds_records(path):
    data = path.read_bytes()
    records = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        body = data[offset + 4:offset + length]
        records.append((kind, b"" if kind in TIMED_RECORDS else body))
        offset += length
    return records


def same(first, second):
    if first.suffix == ".gds":
        return gds_records(first) == gds_records(second)
    return first.read_bytes() == second.read_bytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="build folder of the reference commit")
    parser.add_argument("--candidate", required=True, help="build folder of the commit under test")
    parser.add_argument("configs", nargs="+", help="configuration folders, such as puppis_trig")
    arguments = parser.parse_args()

    reference = pathlib.Path(arguments.reference)
    candidate = pathlib.Path(arguments.candidate)
    compared = differ = 0
    for config in arguments.configs:
        files = sorted({path.relative_to(reference) for pattern in PATTERNS
                        for path in (reference / config).glob(pattern)})
        if not files:
            print(f"{config}: no files in {reference}")
            differ += 1
        for name in files:
            other = candidate / name
            if not other.exists():
                status = "MISSING"
            else:
                status = "same" if same(reference / name, other) else "DIFFERENT"
            compared += 1
            differ += status != "same"
            print(f"{str(name):60s} {status}")
    print(f"{compared} files compared, {differ} differ or are missing")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
