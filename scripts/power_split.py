#!/usr/bin/env python3
# ============================================================================
# power_split.py  Split of the sign-off's power report by group, unit and cell
# ============================================================================
"""Split the sign-off's power report of one routed database.

Reads the figures of the report's power check (clock, sequential,
combinational and macro groups), its table of power by instance, the
activity that the power was computed with (by pin), the final netlist, the
cell views (for pin directions) and the clock-network table of
scripts/clock_network.tcl. Standard-cell power is the total less the macro
group. Writes the split by function, by unit, the nets with the most
switching power, the register clock pins by unit and by root, the clock
pins that toggle in every cycle while their register's D input holds, and
the tree's cells by level. Fails on a missing group, an unread line or an
instance that no rule places."""

import argparse
import collections
import json
import re
import sys

GROUPS = ("clock", "sequential", "combinational", "macro")
REGISTER_PREFIXES = ("sg13g2_sdfr", "sg13g2_dfr", "sg13g2_sdfb", "sg13g2_dfb", "sg13g2_dlh", "sg13g2_dll")
LEAKAGE_ONLY = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")
ROOT_GATES = {
    "u_datapath_gate.u_cell": "datapath gate",
    "u_ring_gate.u_cell": "ring gate",
    "u_loader_gate.u_cell": "loader gate",
}


class SplitError(Exception):
    pass


def fail(message):
    raise SplitError(message)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_groups(path):
    """Total and group figures of the power check, in mW."""
    report = json.load(open(path))
    checks = report.get("checks", {})
    if "power" not in checks:
        fail(f"{path} has no power check")
    figures = checks["power"].get("figures", {})
    groups = {}
    for name in ("power",) + GROUPS:
        key = f"{name}_power_mw" if name != "power" else "power_mw"
        if key not in figures or figures[key].get("value") is None:
            fail(f"{path}: the power check has no {key} figure")
        groups[name] = float(figures[key]["value"])
    groups["standard_cells"] = groups["power"] - groups["macro"]
    notes = checks["power"].get("notes", [])
    texts = [item.get("text", "") for item in checks["power"].get("items", []) if item.get("name") == "total"]
    return groups, notes, texts


def read_instances(path):
    """Power by instance in mW: internal, switching, leakage, total."""
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable figure in {line.strip()}")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_directions(lefs):
    """Output pins of every master in the views."""
    outputs = collections.defaultdict(set)
    for path in lefs:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                outputs[master].add(re.sub(r"\[\d+\]$", "", pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances with their master and pin to net map, and port names."""
    text = open(path).read()
    cells = {}
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            ports.add(unescape(name))
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if net.strip():
                pins[pin] = unescape(net)
        cells[unescape(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"{path} holds no cell instance")
    return cells, ports


def read_activity(path):
    """Toggle rate (per second) of each pin, as the power was computed."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    applied = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if line.startswith("foreach {objects setter}"):
            applied = True
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unread line {line[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    # The table ends with the loop that applies it, so a cut file is seen.
    if not applied or not activity:
        fail(f"{path} ends before the loop that applies its activity")
    return activity


def read_clock_network(path):
    """Clock-network cells and nets: net to driver pin and sink pins."""
    cells, nets = {}, {}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell":
            cells[words[2]] = words[3]
        elif words[0] == "net":
            sinks = words[5:]
            if int(words[4]) != len(sinks):
                fail(f"{path}:{number}: {words[4]} sinks named, {len(sinks)} listed")
            nets[words[2]] = (words[3], sinks)
        elif words[0] == "end":
            ended = True
        else:
            fail(f"{path}:{number}: unread line {line.strip()[:80]}")
    if not ended or not cells or not nets:
        fail(f"{path} is cut short")
    return cells, nets


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def unit_of(name):
    """The RTL unit that a named instance belongs to."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_datapath":
        second = re.sub(r"\[\d+\]$", "", parts[1])
        return f"u_datapath.{second}"
    return parts[0]


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="instances.tsv of its power check")
    parser.add_argument("--activity", required=True, help="activity.tcl that the power was computed with")
    parser.add_argument("--netlist", required=True, help="final netlist that the power check read")
    parser.add_argument("--clock-network", required=True, help="table of scripts/clock_network.tcl")
    parser.add_argument("--lef", action="append", required=True, help="cell views, for pin directions")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the workload")
    parser.add_argument("--title", default="")
    parser.add_argument("--json", help="figures written here as well")
    args = parser.parse_args()
    try:
        return split(args)
    except SplitError as error:
        print(f"POWER SPLIT FAIL: {error}")
        return 1


def split(args):
    groups, notes, totals = read_groups(args.report)
    instances = read_instances(args.instances)
    outputs = read_directions(args.lef)
    cells, ports = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    tree_cells, clock_nets = read_clock_network(args.clock_network)
    full_rate = 2.0 / (args.period_ns * 1e-9)

    # Every powered instance must be in the netlist.
    for name, (master, *_rest) in instances.items():
        if name not in cells and not master.startswith(LEAKAGE_ONLY):
            fail(f"instance {name} of the power table is not in the netlist")

    # Net drivers and loads
    driver_of, loads_of = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in outputs.get(master, ()):
                driver_of[net] = (name, pin)
            else:
                loads_of[net].append((name, pin))

    # ------------------------------------------------------------------------
    # Function of every instance
    # ------------------------------------------------------------------------
    test_mux = {net_driver.split("/")[0] for net, (net_driver, _sinks) in clock_nets.items()
                if net_driver.endswith("/X") and "clock_mux" in net_driver}
    port_buffers = set()
    for name, (master, pins) in cells.items():
        if not re.match(r"(input|output)\d+$", name):
            continue
        if any(net in ports for net in pins.values()):
            port_buffers.add(name)

    function, unit = {}, {}
    for name, (master, *_rest) in instances.items():
        if master.startswith("RM_"):
            function[name] = "SRAMs"
        elif master.startswith(LEAKAGE_ONLY):
            function[name] = "fill, tie and antenna cells"
        elif name in ROOT_GATES or name in test_mux or master == "sg13g2_slgcp_1":
            function[name] = "clock gates and test clock multiplexer"
        elif name in tree_cells:
            function[name] = "tree buffers and inverters"
        elif is_register(master):
            function[name] = "registers"
            unit[name] = unit_of(name) or "unnamed"
        elif name in port_buffers:
            function[name] = "port buffers"
        elif re.match(r"hold\d+$", name):
            function[name] = "hold buffers"
        else:
            function[name] = "combinational logic"

    # A combinational cell belongs to the unit that most of its loads belong
    # to, followed through other combinational cells.
    combinational = [name for name, kind in function.items() if kind in ("combinational logic", "hold buffers")]
    state = {}

    def resolve(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in unit or state.get(name) == "done":
                continue
            master, pins = cells[name]
            nets = [net for pin, net in pins.items() if re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ())]
            loads = [load for net in nets for load, _pin in loads_of.get(net, [])]
            if not expanded:
                state[name] = "open"
                stack.append((name, True))
                for load in loads:
                    if load not in unit and function.get(load) in ("combinational logic", "hold buffers") \
                            and state.get(load) is None:
                        stack.append((load, False))
                continue
            votes = collections.Counter()
            for net in nets:
                if net in ports:
                    votes["ports"] += 1
            for load in loads:
                if load in unit:
                    votes[unit[load]] += 1
                elif function.get(load) == "SRAMs":
                    votes[unit_of(load) or "SRAMs"] += 1
                elif function.get(load) == "port buffers":
                    votes["ports"] += 1
            unit[name] = votes.most_common(1)[0][0] if votes else "no register or port load"
            state[name] = "done"

    sys.setrecursionlimit(10000)
    for name in combinational:
        resolve(name)
    for name, kind in function.items():
        if kind == "port buffers":
            unit[name] = "ports"
        elif kind == "SRAMs":
            unit[name] = unit_of(name) or "SRAMs"
        elif kind in ("tree buffers and inverters", "clock gates and test clock multiplexer"):
            unit[name] = "clock network"
        elif kind == "fill, tie and antenna cells":
            unit[name] = "fill, tie and antenna cells"

    # ------------------------------------------------------------------------
    # Sums
    # ------------------------------------------------------------------------
    def total(names, column=4):
        return sum(instances[name][column] for name in names)

    instance_sum = total(instances)
    macro_sum = total([name for name in instances if function[name] == "SRAMs"])
    if abs(instance_sum - groups["power"]) > 0.005 * groups["power"]:
        fail(f"the instances add up to {instance_sum:.3f} mW, the report's total is {groups['power']:.3f} mW")
    if abs(macro_sum - groups["macro"]) > 0.005 * max(groups["macro"], 1e-9):
        fail(f"the SRAM instances add up to {macro_sum:.3f} mW, the macro group is {groups['macro']:.3f} mW")

    cell_power = groups["standard_cells"]
    lines = []
    out = lines.append
    out(f"Power split{': ' + args.title if args.title else ''}")
    for text in totals:
        out(f"  {text}")
    for note in notes:
        out(f"  note: {note}")
    out("  glitch power is left out, as in the sign-off's power check")
    out("")
    out("Groups of the report (mW)")
    for name in GROUPS:
        out(f"  {name:<28} {groups[name]:9.3f}")
    out(f"  {'total':<28} {groups['power']:9.3f}")
    out(f"  {'standard cells (total less macro)':<28} {cell_power:9.3f}")
    out(f"  instances of the table add up to {instance_sum:.3f} mW, SRAMs to {macro_sum:.3f} mW")
    out("")

    out("By cell function (mW; share of standard-cell power)")
    out(f"  {'function':<44} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    by_function = collections.defaultdict(list)
    for name, kind in function.items():
        by_function[kind].append(name)
    order = ["tree buffers and inverters", "clock gates and test clock multiplexer", "registers",
             "combinational logic", "hold buffers", "port buffers", "fill, tie and antenna cells", "SRAMs"]
    figures = {"groups": groups, "functions": {}, "units": {}, "registers_by_unit": {}}
    for kind in order:
        names = by_function.get(kind, [])
        values = [total(names, column) for column in (1, 2, 3, 4)]
        share = "" if kind == "SRAMs" else f"{100 * values[3] / cell_power:5.1f}%"
        out(f"  {kind:<44} {len(names):6d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.4f} {values[3]:8.3f} {share:>6}")
        figures["functions"][kind] = {"cells": len(names), "mw": values[3]}
    out("")

    out("Registers and combinational logic by unit (mW)")
    out(f"  {'unit':<28} {'registers':>9} {'reg_mw':>8} {'comb_cells':>10} {'comb_mw':>8} {'total_mw':>8} {'share':>6}")
    units = sorted({unit[name] for name in unit if function[name] in ("registers", "combinational logic", "hold buffers")})
    rows = []
    for name in units:
        regs = [cell for cell in unit if unit[cell] == name and function[cell] == "registers"]
        combs = [cell for cell in unit if unit[cell] == name and function[cell] in ("combinational logic", "hold buffers")]
        rows.append((total(regs) + total(combs), name, regs, combs))
    for value, name, regs, combs in sorted(rows, reverse=True):
        out(f"  {name:<28} {len(regs):9d} {total(regs):8.3f} {len(combs):10d} {total(combs):8.3f} {value:8.3f} "
            f"{100 * value / cell_power:5.1f}%")
        figures["units"][name] = {"registers": len(regs), "register_mw": total(regs),
                                  "combinational_cells": len(combs), "combinational_mw": total(combs)}
    out("")

    # ------------------------------------------------------------------------
    # Nets with the most switching power
    # ------------------------------------------------------------------------
    out("The 20 nets with the most switching power (the driver's switching figure)")
    out(f"  {'net':<44} {'driver':<40} {'sinks':>5} {'rate_MHz':>8} {'mW':>7}")
    ranked = []
    for name, (master, pins) in cells.items():
        if name not in instances:
            continue
        nets = [net for pin, net in pins.items() if re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ())]
        if len(nets) == 1:
            ranked.append((instances[name][2], nets[0], f"{name} ({master})"))
    for value, net, driver in sorted(ranked, reverse=True)[:20]:
        pin = driver_of.get(net)
        rate = activity.get(f"{pin[0]}.{pin[1]}", float("nan")) / 2e6 if pin else float("nan")
        out(f"  {net[:44]:<44} {driver[:40]:<40} {len(loads_of.get(net, [])):5d} {rate:8.1f} {value:7.4f}")
    out("")

    # ------------------------------------------------------------------------
    # Register clock pins
    # ------------------------------------------------------------------------
    net_driver = {net: driver.split("/")[0] for net, (driver, _sinks) in clock_nets.items()}
    cell_input = {}
    for net, (driver, sinks) in clock_nets.items():
        for sink in sinks:
            cell_input.setdefault(sink.split("/")[0], net)

    def root_of(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = net_driver.get(net)
            if driver is None:
                fail(f"clock net {net} has no driver in the clock-network table")
            if driver in ROOT_GATES:
                return ROOT_GATES[driver]
            if driver in test_mux:
                return "clk_apb through the test multiplexer"
            if driver in ("clk_core", "clk_apb"):
                return f"{driver} ungated"
            if driver not in cell_input:
                fail(f"clock cell {driver} has no clock input in the table")
            net = cell_input[driver]
        fail(f"clock net {net} loops")

    registers = [name for name in function if function[name] == "registers"]
    by_root = collections.Counter()
    by_unit_root = collections.Counter()
    idle_clocked = collections.Counter()
    idle_power = collections.defaultdict(float)
    clock_pin_count = 0
    for name in registers:
        master, pins = cells[name]
        net = pins.get("CLK")
        if net is None or net not in clock_nets:
            fail(f"register {name} has no clock pin on a clock-network net")
        root = root_of(net)
        clock_pin_count += 1
        by_root[root] += 1
        by_unit_root[(unit[name], root)] += 1
        clock_rate = activity.get(f"{name}.CLK")
        data_rate = activity.get(f"{name}.D")
        if clock_rate is None or data_rate is None:
            fail(f"register {name} has no activity on its CLK or D pin")
        if clock_rate >= 0.999 * full_rate and data_rate == 0.0:
            idle_clocked[(unit[name], root)] += 1
            idle_power[(unit[name], root)] += instances[name][4]

    out(f"Register clock pins by root ({clock_pin_count} registers)")
    for root, count in sorted(by_root.items()):
        out(f"  {root:<40} {count:6d}")
    out("")
    out("Register clock pins by unit and root; the clocked ones hold their D input at every edge of the window")
    out(f"  {'unit':<28} {'root':<38} {'pins':>6} {'held_D':>6} {'held_mW':>8}")
    for (name, root), count in sorted(by_unit_root.items()):
        out(f"  {name:<28} {root:<38} {count:6d} {idle_clocked[(name, root)]:6d} {idle_power[(name, root)]:8.3f}")
    held = sum(idle_clocked.values())
    out(f"  {held} register clock pins toggle in every cycle of the window while D holds, "
        f"{sum(idle_power.values()):.3f} mW in those registers")
    figures["registers_by_unit"] = {f"{name}|{root}": {"pins": count, "held": idle_clocked[(name, root)],
                                                       "held_mw": idle_power[(name, root)]}
                                    for (name, root), count in by_unit_root.items()}
    out("")

    # ------------------------------------------------------------------------
    # Tree by level
    # ------------------------------------------------------------------------
    def level_of(cell, memo={}):
        if cell in memo:
            return memo[cell]
        net = cell_input.get(cell)
        driver = net_driver.get(net)
        if driver is None or driver in ("clk_core", "clk_apb") or driver in ROOT_GATES or driver in test_mux:
            memo[cell] = 1
        else:
            memo[cell] = level_of(driver) + 1
        return memo[cell]

    buffers = [name for name in function if function[name] == "tree buffers and inverters"]
    fanout = {}
    for net, (driver, sinks) in clock_nets.items():
        fanout[driver.split("/")[0]] = len(sinks)
    leaves = [name for name in buffers if not any(s.split("/")[0] in tree_cells for s in clock_nets.get(
        cells[name][1].get("X", cells[name][1].get("Y", "")), ("", []))[1])]
    out("Tree buffers and inverters by level below their root (level 1 next to the root)")
    out(f"  {'level':>5} {'cells':>5} {'leaves':>6} {'fanout':>12} {'int_mW':>7} {'sw_mW':>7} {'mW':>7}  masters")
    by_level = collections.defaultdict(list)
    for name in buffers:
        by_level[level_of(name)].append(name)
    for level in sorted(by_level):
        names = by_level[level]
        masters = collections.Counter(cells[name][0].replace("sg13g2_", "") for name in names)
        loads = [fanout.get(name, 0) for name in names]
        out(f"  {level:5d} {len(names):5d} {sum(1 for n in names if n in leaves):6d} "
            f"{min(loads):3d}-{max(loads):<3d}{sum(loads) / len(loads):5.1f} {total(names, 1):7.3f} "
            f"{total(names, 2):7.3f} {total(names):7.3f}  "
            + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    by_root_cells = collections.defaultdict(list)
    for name in buffers:
        cell = name
        while True:
            driver = net_driver.get(cell_input.get(cell))
            if driver is None or driver not in tree_cells or driver in ROOT_GATES or driver in test_mux:
                break
            cell = driver
        by_root_cells[root_of(cell_input[cell])].append(name)
    for root, names in sorted(by_root_cells.items()):
        out(f"  below {root:<38} {len(names):4d} cells, {sum(1 for n in names if n in leaves):4d} leaves, "
            f"{total(names):6.3f} mW")
    upper = [name for name in buffers if name not in leaves]
    over = [name for name in buffers if fanout.get(name, 0) > 8]
    out(f"  {len(buffers)} cells: {len(leaves)} drive registers or SRAMs only ({total(leaves):.3f} mW, "
        f"{total(leaves, 1):.3f} internal), {len(upper)} drive other tree cells ({total(upper):.3f} mW, "
        f"{total(upper, 1):.3f} internal), {len(over)} drive more than 8 pins")
    figures["tree"] = {"cells": len(buffers), "leaves": len(leaves), "leaf_mw": total(leaves),
                       "upper": len(upper), "upper_mw": total(upper)}
    out("")

    print("\n".join(lines))
    if args.json:
        json.dump(figures, open(args.json, "w"), indent=1, sort_keys=True)
    print("POWER SPLIT DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
