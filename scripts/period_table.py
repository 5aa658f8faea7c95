#!/usr/bin/env python3
# ============================================================================
# period_table.py  Table of testbench runs against clk_core periods
# ============================================================================

import argparse
import json
import os
import re
import sys

HEADER = re.compile(r"^test (\S+), seed \d+, clk_core period ([0-9.]+) ns$")
CLOCKS = re.compile(r"^clk_core (\d+) ps and clk_apb (\d+) ps as measured$")
AIM    = re.compile(r"^AIM (\S+) edge (-?\d+) (hit|missed)$")
AIMS   = re.compile(r"^AIMS (\d+) of (\d+) hit$")


def read_tests(design):
    """Test names of the bench runs that a design file lists."""
    tests = []
    for plusargs in json.load(open(design))["bench"]["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", plusargs)
        if not match:
            raise SystemExit(f"{design}: bench run '{plusargs}' is not one +test=NAME")
        tests.append(match.group(1))
    return tests


def judge(path, test, period):
    """Result, aims and measured period of one log, with every fault found in it."""
    run = {"result": "none", "hit": 0, "planned": 0, "core_ps": None, "faults": []}
    if not os.path.exists(path):
        run["faults"].append("no log")
        return run
    lines = [line.rstrip("\n") for line in open(path, errors="replace")]
    lines = [line for line in lines if line.strip()]

    headers = [match for match in map(HEADER.match, lines) if match]
    if len(headers) != 1:
        run["faults"].append(f"{len(headers)} header lines, expected 1")
    elif headers[0].group(1) != test or float(headers[0].group(2)) != float(period):
        run["faults"].append(f"log of test {headers[0].group(1)} at {headers[0].group(2)} ns")

    clocks = [match for match in map(CLOCKS.match, lines) if match]
    if len(clocks) != 1:
        run["faults"].append("no line with the measured clock periods")
    else:
        run["core_ps"] = int(clocks[0].group(1))

    aims = [match for match in map(AIM.match, lines) if match]
    totals = [match for match in map(AIMS.match, lines) if match]
    hit = sum(aim.group(3) == "hit" for aim in aims)
    for aim in aims:
        if aim.group(3) != "hit":
            run["faults"].append(f"aim {aim.group(1)} at edge {aim.group(2)} missed")
    if len(totals) != 1:
        run["faults"].append("no closing AIMS line")
    else:
        run["hit"], run["planned"] = int(totals[0].group(1)), int(totals[0].group(2))
        if (run["hit"], run["planned"]) != (hit, len(aims)):
            run["faults"].append(f"AIMS {run['hit']} of {run['planned']}, but {hit} of {len(aims)} AIM lines hit")
    unread = [line for line in lines if line.startswith("AIM") and not (AIM.match(line) or AIMS.match(line))]
    for line in unread:
        run["faults"].append(f"unparsed line '{line}'")

    if any(line == "BENCH FAIL" for line in lines):
        run["result"] = "FAIL"
    elif lines and lines[-1] == "BENCH PASS":
        run["result"] = "PASS"
    else:
        run["faults"].append("no verdict at the end of the log (crash or time-out)")
    return run


def passed(run):
    return run["result"] == "PASS" and not run["faults"] and run["hit"] == run["planned"]


def cell(run):
    if run["result"] == "none":
        return "no verdict"
    return f"{run['result']} {run['hit']}/{run['planned']}" + ("" if passed(run) else " !")


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes the table of testbench runs against clk_core periods.")
    parser.add_argument("--logs", required=True, help="folder with one subfolder of logs for each bench")
    parser.add_argument("--periods", required=True, nargs="+", help="clk_core periods in ns")
    parser.add_argument("--bench", required=True, action="append", help="NAME=DESIGN_JSON, in table order")
    parser.add_argument("--command", required=True, help="command that made the logs, for the header")
    parser.add_argument("--out", required=True, help="RST file to write")
    arguments = parser.parse_args()

    text = [f".. Made by {arguments.command} (scripts/period_table.py) from the run logs. Do not edit.",
            "",
            "====================================",
            "Testbench runs at clk_core periods",
            "====================================",
            "",
            "Each cell gives the result of one run and the aims that it hit of those",
            "that it planned. clk_apb runs at 20 ns in every run. The row",
            "``(measured)`` gives the clk_core period that the bench measured, in ps.",
            "A cell marked ``!`` failed or holds a fault that the list below the",
            "tables gives.",
            ""]
    faults = []
    counts = {"passed": 0, "failed": 0}
    for bench in arguments.bench:
        name, design = bench.split("=", 1)
        tests = read_tests(design)
        runs = {(test, period): judge(os.path.join(arguments.logs, name, f"{test}_{period}.log"), test, period)
                for test in tests for period in arguments.periods}
        measured = []
        for period in arguments.periods:
            seen = {runs[(test, period)]["core_ps"] for test in tests} - {None}
            measured.append(", ".join(str(value) for value in sorted(seen)) or "--")
        rows = [["Run"] + [f"{period} ns" for period in arguments.periods], ["(measured)"] + measured]
        for test in tests:
            rows.append([test] + [cell(runs[(test, period)]) for period in arguments.periods])
        title = f"{name.replace('_', ' ').capitalize()} testbench ({design})"
        text += [title, "-" * len(title), ""] + rst_table(rows) + [""]
        for (test, period), run in runs.items():
            counts["passed" if passed(run) else "failed"] += 1
            if run["result"] == "FAIL":
                faults.append(f"{name} {test} at {period} ns: BENCH FAIL")
            for fault in run["faults"]:
                faults.append(f"{name} {test} at {period} ns: {fault}")

    text += ["Faults", "------", ""]
    text += [f"* {fault}" for fault in faults] or ["None."]
    text += ["", f"{counts['passed']} of {counts['passed'] + counts['failed']} runs passed with every aim hit."]
    with open(arguments.out, "w") as table:
        table.write("\n".join(text) + "\n")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    return 1 if faults or counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
