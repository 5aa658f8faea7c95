#!/usr/bin/env python3
# ============================================================================
# check_ir_share.py  Static IR drop against the block's share
# ============================================================================
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most [\d.]+\), ([\d.]+) mV at (.+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--share", required=True, type=float, help="the block's share in percent")
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)

    # The drop check must have run and judged both rails
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"ir share: {args.report} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if match is None:
            sys.exit(f"ir share: cannot read {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), match.group(3))

    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        sys.exit(f"ir share: no drop of {', '.join(missing)} in {args.report}")

    failed = False
    for rail in RAILS:
        percent, millivolts, place = drops[rail]
        verdict = "within" if percent <= args.share else "OVER"
        failed |= percent > args.share
        print(f"ir share: {report.get('name')} {rail} {percent:.2f}% ({millivolts} mV at {place}), "
              f"{verdict} the block's share of {args.share}%")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
