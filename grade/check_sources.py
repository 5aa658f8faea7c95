#!/usr/bin/env python3
# ============================================================================
# check_sources.py  Derived sources against release 1.1's copy
# ============================================================================
"""Every unit of a derived source copy (the grade's or the compact
derivative's) must equal release 1.1's patched unit byte for byte, unless the
copy's owner has its own file of that name, which it must then equal. Exit 1
on any difference or missing unit."""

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
    parser.add_argument("--copy", required=True, help="the derived source copy")
    parser.add_argument("--release", required=True, help="release 1.1's patched copy")
    parser.add_argument("--own", required=True, help="the owner's own units")
    parser.add_argument("--owner", default="grade", help="name of the copy's owner in the report")
    args = parser.parse_args()

    copy = units(args.copy)
    release = units(args.release)
    own = units(args.own)
    failures = 0

    for name in sorted(own - release):
        print(f"{name:20s} owned by the {args.owner}, but not a unit of release 1.1  FAIL")
        failures += 1
    for name in sorted(release | copy):
        if name not in copy:
            status, failed = "missing from the copy", True
        elif name not in release:
            status, failed = "not a unit of release 1.1", True
        else:
            reference = pathlib.Path(args.own if name in own else args.release) / name
            same = filecmp.cmp(reference, pathlib.Path(args.copy) / name, shallow=False)
            source = args.owner if name in own else "release 1.1"
            status, failed = f"{source:12s} {'same' if same else 'DIFFERENT'}", not same
        print(f"{name:20s} {status}")
        failures += failed

    owned = ", ".join(sorted(own))
    if failures:
        print(f"SOURCES FAIL: {failures} units differ or are missing ({args.owner} owns {owned})")
        return 1
    print(f"SOURCES PASS: {len(copy) - len(own)} units equal release 1.1, {len(own)} owned by the {args.owner} ({owned})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
