#!/usr/bin/env python3
# ============================================================================
# period_table.py  Table of testbench runs against clk_core periods
# ============================================================================

import argparse
import json
import os
import re
import sys

HEADER = re.compile(r"^test (\S+), seed (\d+), clk_core period ([0-9.]+) ns$")
CLOCKS = re.compile(r"^clk_core (\d+) ps and clk_apb (\d+) ps as measured$")
AIM    = re.compile(r"^AIM (\S+) edge (-?\d+) (hit|missed)$")
AIMS   = re.compile(r"^AIMS (\d+) of (\d+) hit$")

# Periods in one table, to keep its lines short
TABLE_PERIODS = 8

# Aims that each test plans in both testbenches. A run that reports fewer has
# skipped one, and a test not listed plans none.
PLANNED_AIMS = {"restart": 1, "core_reset": 4, "apb_reset": 2, "drain": 3,
                "arming": 8, "arming_wrap": 12, "arming_access": 5}


def read_tests(design):
    """Test names of the bench runs that a design file lists."""
    tests = []
    for plusargs in json.load(open(design))["bench"]["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", plusargs)
        if not match:
            raise SystemExit(f"{design}: bench run '{plusargs}' is not one +test=NAME")
        tests.append(match.group(1))
    return tests


def judge(path, test, period, seed):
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
    elif (headers[0].group(1) != test or int(headers[0].group(2)) != int(seed)
          or float(headers[0].group(3)) != round(float(period), 3)):
        run["faults"].append(f"log of test {headers[0].group(1)}, seed {headers[0].group(2)} "
                             f"at {headers[0].group(3)} ns")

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
        if run["planned"] != PLANNED_AIMS.get(test, 0):
            run["faults"].append(f"{run['planned']} aims planned, {PLANNED_AIMS.get(test, 0)} expected")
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


def judge_all(arguments):
    """Every run of every bench, test, period and seed, keyed in that order."""
    runs = {}
    for bench in arguments.bench:
        name, design = bench.split("=", 1)
        for test in read_tests(design):
            for period in arguments.periods:
                for seed in arguments.seeds:
                    path = os.path.join(arguments.logs, f"seed_{seed}", name, f"{test}_{period}.log")
                    runs[(name, test, period, seed)] = judge(path, test, period, seed)
    return runs


def fault_lines(runs, with_seed):
    lines = []
    for (name, test, period, seed), run in runs.items():
        where = f"{name} {test} at {period} ns" + (f", seed {seed}" if with_seed else "")
        if run["result"] == "FAIL":
            lines.append(f"{where}: BENCH FAIL")
        for fault in run["faults"]:
            lines.append(f"{where}: {fault}")
    return lines


def table_text(arguments, runs):
    text = ["Each cell gives the result of one run and the aims that it hit of those",
            f"that it planned, at seed {arguments.seeds[0]}. clk_apb runs at 20 ns in every run. The row",
            "``(measured)`` gives the clk_core period that the bench measured, in ps.",
            "A cell marked ``!`` failed or holds a fault that the list below the",
            "tables gives.",
            ""]
    seed = arguments.seeds[0]
    for bench in arguments.bench:
        name, design = bench.split("=", 1)
        tests = read_tests(design)
        title = f"{name.replace('_', ' ').capitalize()} testbench ({design})"
        text += [title, "-" * len(title), ""]
        for first in range(0, len(arguments.periods), TABLE_PERIODS):
            periods = arguments.periods[first:first + TABLE_PERIODS]
            measured = []
            for period in periods:
                seen = {runs[(name, test, period, seed)]["core_ps"] for test in tests} - {None}
                measured.append(", ".join(str(value) for value in sorted(seen)) or "--")
            rows = [["Run"] + [f"{period} ns" for period in periods], ["(measured)"] + measured]
            for test in tests:
                rows.append([test] + [cell(runs[(name, test, period, seed)]) for period in periods])
            text += rst_table(rows) + [""]
    return text


def summary_text(arguments, runs):
    names = [bench.split("=", 1)[0] for bench in arguments.bench]
    seeds = " and ".join([", ".join(arguments.seeds[:-1]), arguments.seeds[-1]] if len(arguments.seeds) > 1
                         else arguments.seeds)
    text = ["Each row gives, for one clk_core period, the runs of each testbench that",
            f"passed with every aim hit of those made at seeds {seeds}, and the aims hit",
            "of those planned. clk_apb runs at 20 ns in every run, and the column",
            "``Measured`` gives the clk_core period that the benches measured, in ps.",
            ""]
    header = ["Period", "Measured"]
    for name in names:
        label = name.replace("release_", "")
        header += [f"{label} runs", f"{label} aims"]
    rows = [header]
    for period in sorted(arguments.periods, key=float):
        here = {key: run for key, run in runs.items() if key[2] == period}
        seen = {run["core_ps"] for run in here.values()} - {None}
        row = [f"{period} ns", ", ".join(str(value) for value in sorted(seen)) or "--"]
        for name in names:
            mine = [run for key, run in here.items() if key[0] == name]
            good = sum(passed(run) for run in mine)
            hit = sum(run["hit"] for run in mine)
            planned = sum(run["planned"] for run in mine)
            row += [f"{good} of {len(mine)}" + ("" if good == len(mine) else " !"), f"{hit} of {planned}"]
        rows.append(row)
    return text + rst_table(rows) + [""]


def main():
    parser = argparse.ArgumentParser(description="Writes the table of testbench runs against clk_core periods, "
                                                 "or with --summary one line for each period.")
    parser.add_argument("--logs", required=True, help="folder with a subfolder seed_N/BENCH of logs for each seed")
    parser.add_argument("--periods", required=True, nargs="+", help="clk_core periods in ns")
    parser.add_argument("--seeds", required=True, nargs="+", help="seeds of the runs")
    parser.add_argument("--bench", required=True, action="append", help="NAME=DESIGN_JSON, in table order")
    parser.add_argument("--command", required=True, help="command that made the logs, for the header")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--summary", action="store_true", help="one row for each period over all seeds")
    arguments = parser.parse_args()
    if not arguments.summary and len(arguments.seeds) != 1:
        parser.error("the table takes one seed, the summary several")

    runs = judge_all(arguments)
    title = "Testbench sweep over clk_core periods" if arguments.summary else "Testbench runs at clk_core periods"
    text = [f".. Made by {arguments.command} (scripts/period_table.py) from the run logs. Do not edit.",
            "",
            "=" * len(title),
            title,
            "=" * len(title),
            ""]
    text += summary_text(arguments, runs) if arguments.summary else table_text(arguments, runs)

    faults = fault_lines(runs, arguments.summary)
    failed = sum(not passed(run) for run in runs.values())
    text += ["Faults", "------", ""]
    text += [f"* {fault}" for fault in faults] or ["None."]
    text += ["", f"{len(runs) - failed} of {len(runs)} runs passed with every aim hit."]
    with open(arguments.out, "w") as table:
        table.write("\n".join(text) + "\n")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if faults or failed else 0


if __name__ == "__main__":
    sys.exit(main())
