#!/usr/bin/env python3
# ============================================================================
# check_sources.py  Grade sources against release 1.1's copy
# ============================================================================
"""Every unit of the grade's source copy must equal release 1.1's patched
unit byte for byte, unless the grade owns it, in which case it must equal
the grade's own file. Exit 1 on any difference or missing unit."""

import argparse
import filecmp
import pathlib
import sys


def units(folder):
    path = pathlib.Path(folder)
    names = {file.name for file in path.glob("*.v")}
    if not names:
        sys.exit(f"{folder}: no units")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the grade's source copy")
    parser.add_argument("--release", required=True, help="release 1.1's patched copy")
    parser.add_argument("--own", required=True, help="the grade's own units")
    args = parser.parse_args()

    copy = units(args.copy)
    release = units(args.release)
    own = units(args.own)
    failures = 0

    for name in sorted(own - release):
        print(f"{name:20s} owned by the grade, but not a unit of release 1.1  FAIL")
        failures += 1
    for name in sorted(release | copy):
        if name not in copy:
            status, failed = "missing from the copy", True
        elif name not in release:
            status, failed = "not a unit of release 1.1", True
        else:
            reference = pathlib.Path(args.own if name in own else args.release) / name
            same = filecmp.cmp(reference, pathlib.Path(args.copy) / name, shallow=False)
            source = "grade" if name in own else "release 1.1"
            status, failed = f"{source:12s} {'same' if same else 'DIFFERENT'}", not same
        print(f"{name:20s} {status}")
        failures += failed

    owned = ", ".join(sorted(own))
    if failures:
        print(f"SOURCES FAIL: {failures} units differ or are missing (grade owns {owned})")
        return 1
    print(f"SOURCES PASS: {len(copy) - len(own)} units equal release 1.1, {len(own)} owned by the grade ({owned})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
