#!/usr/bin/env python3
# ============================================================================
# check_models.py  Holds the timing models to the routed block
# ============================================================================

import argparse
import bisect
import re
import sys

# 10 ps is six times the largest difference that the interpolation of the
# writer's tables leaves on these ports (1.6 ps in run 35) and under a fifth
# of the smallest 5% derate on the clock-to-output arcs (54 ps fast, 129 ps
# slow), so a lost or doubled derate or a model from another corner cannot
# pass.
TOLERANCE = 0.010

FAILURES_SHOWN = 20

CLOCK = "clk_core"
ADC_PORTS = re.compile(r"adc_data\[\d+\]|adc_valid")
TRIG_PORTS = re.compile(r"trig_\w+(\[\d+\])?")
TIME_UNIT = "1ns"
CAPACITANCE_UNIT = ("1", "pf")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def tokens(text, path):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word.startswith("\\"):
            continue
        if word.startswith('"'):
            word = word[1:-1]
        found.append(word)
    return found


def read_liberty(path):
    words = tokens(open(path).read(), path)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            near = " ".join(words[max(0, position - 5):position + 5])
            raise CheckError(f"{path}: expected '{word}' near '{near}'")
        position += 1

    def statement(parent):
        nonlocal position
        name = words[position]
        position += 1
        if words[position] == ":":
            position += 1
            value = []
            while words[position] != ";":
                value.append(words[position])
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        arguments = []
        while words[position] != ")":
            if words[position] != ",":
                arguments.append(words[position])
            position += 1
        position += 1
        if position < len(words) and words[position] == "{":
            position += 1
            group = Group(name, arguments)
            while words[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(words) and words[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(arguments)

    top = Group("file", [])
    try:
        while position < len(words):
            statement(top)
    except IndexError:
        raise CheckError(f"{path}: ends inside a statement")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


class Table:
    """One lookup table with the axes of its template."""

    def __init__(self, group, templates, where):
        self.where = where
        template = templates.get(group.name())
        if group.name() == "scalar":
            template = {"variables": [], "indexes": {}}
        elif template is None:
            raise CheckError(f"{where}: unknown template {group.name()}")
        self.variables = template["variables"]
        self.indexes = []
        for number, variable in enumerate(self.variables, 1):
            key = f"index_{number}"
            index = numbers(group.complex[key][0]) if key in group.complex else template["indexes"].get(key)
            if not index:
                raise CheckError(f"{where}: no {key} for {variable}")
            self.indexes.append(index)
        if "values" not in group.complex:
            raise CheckError(f"{where}: no values")
        self.values = [numbers([row]) for row in group.complex["values"][0]]
        rows = self.indexes[0] if len(self.indexes) == 2 else [0.0]
        columns = self.indexes[-1] if self.indexes else [0.0]
        if len(self.values) != len(rows) or any(len(row) != len(columns) for row in self.values):
            raise CheckError(f"{where}: values do not fit the indexes")

    def lookup(self, point):
        """Linear interpolation, and extrapolation past the grid, as STA does."""
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise CheckError(f"{self.where}: no value for {', '.join(missing)}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values[0], point[self.variables[0]])
        column_values = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indexes[0], column_values, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def read_model(path):
    """Setup and clock-to-output arcs by pin, from the model's one cell."""
    library = read_liberty(path)
    time_unit = library.attributes.get("time_unit", "")
    capacitance = library.complex.get("capacitive_load_unit", [[]])[0]
    if time_unit != TIME_UNIT or [value.lower() for value in capacitance] != list(CAPACITANCE_UNIT):
        raise CheckError(f"{path}: units {time_unit} and {','.join(capacitance)}, not ns and pF")
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                     if key in group.attributes]
        indexes = {key: numbers(value[0]) for key, value in group.complex.items() if key.startswith("index_")}
        templates[group.name()] = {"variables": variables, "indexes": indexes}
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.name()] = read_pin(pin, templates, f"{path}: pin {pin.name()}")
    return pins


def read_pin(pin, templates, where):
    arcs = {}
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != CLOCK:
            continue
        kind = timing.attributes.get("timing_type", "")
        # The writer puts the early clock-to-output in the groups with an
        # sdf_cond and the late one in those without.
        if kind == "rising_edge":
            kind = "early" if "sdf_cond" in timing.attributes else "late"
        elif kind != "setup_rising":
            continue
        for table in timing.groups:
            key = (kind, table.kind)
            if key in arcs:
                raise CheckError(f"{where}: two {kind} {table.kind} tables")
            arcs[key] = Table(table, templates, f"{where}, {kind} {table.kind}")
    loads = {edge: float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0")))
             for edge in ("rise", "fall")}
    return {"arcs": arcs, "capacitance": loads}


# ----------------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------------
def value(word):
    return None if word == "-" else float(word)


def read_timing(path):
    """The block's figures of one corner, by mode, as port_timing.tcl writes them."""
    timing = {"corner": None, "modes": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "corner" and len(words) == 2:
                timing["corner"] = words[1]
            elif words[0] == "clock" and len(words) == 5:
                mode = timing["modes"].setdefault(words[1], {"setup": {}, "delay": {}})
                mode["clock"] = {"period": float(words[2]), "min": float(words[3]), "max": float(words[4])}
            elif words[0] == "setup" and len(words) == 6:
                mode = timing["modes"].setdefault(words[1], {"setup": {}, "delay": {}})
                mode["setup"][(words[2], words[3])] = {"block": value(words[4]), "slew": float(words[5])}
            elif words[0] == "delay" and len(words) == 8:
                mode = timing["modes"].setdefault(words[1], {"setup": {}, "delay": {}})
                entry = mode["delay"].setdefault((words[2], words[3], words[4]), {"load": float(words[7])})
                entry[words[5]] = value(words[6])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if timing["corner"] is None or not timing["modes"]:
        raise CheckError(f"{path}: no corner or no mode")
    for name, mode in timing["modes"].items():
        if "clock" not in mode or not mode["setup"] or not mode["delay"]:
            raise CheckError(f"{path}: mode {name} lacks the clock, setup or delay lines")
        for key, entry in mode["delay"].items():
            if "derated" not in entry or "nominal" not in entry:
                raise CheckError(f"{path}: {name} {' '.join(key)} lacks the derated or nominal delay")
    return timing


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(model, mode, failures, where):
    """Rows of differences by port group, model minus block."""
    clock = mode["clock"]
    rows = {"adc setup": [], "trig late": [], "trig early": []}

    def arc(port, kind, table):
        pin = model.get(port)
        if pin is None:
            failures.append(f"{where}: port {port} is missing from the model")
            return None
        found = pin["arcs"].get((kind, table))
        if found is None:
            failures.append(f"{where}: {port} has no {kind} {table} arc")
        return found

    for (port, edge), entry in sorted(mode["setup"].items()):
        table = arc(port, "setup_rising", f"{edge}_constraint")
        if entry["block"] is None:
            if table is not None:
                failures.append(f"{where}: {port} {edge} has a setup arc but no path in the block")
            continue
        if table is None:
            continue
        modelled = table.lookup({"related_pin_transition": clock["min"],
                                 "constrained_pin_transition": entry["slew"]})
        rows["adc setup"].append((port, edge, modelled, entry["block"], None))

    for (port, edge, sense), entry in sorted(mode["delay"].items()):
        table = arc(port, sense, f"cell_{edge}")
        if entry["nominal"] is None:
            if table is not None:
                failures.append(f"{where}: {port} {edge} has a {sense} arc but no path in the block")
            continue
        if table is None:
            continue
        # The timer adds the pin's own capacitance to the outside load, and
        # the writer's load axis starts from it.
        load = entry["load"] + model[port]["capacitance"][edge]
        slew = clock["max"] if sense == "late" else clock["min"]
        modelled = table.lookup({"input_net_transition": slew, "total_output_net_capacitance": load})
        rows[f"trig {sense}"].append((port, edge, modelled, entry["nominal"], entry["derated"]))

    for pattern, ports in ((ADC_PORTS, mode["setup"]), (TRIG_PORTS, mode["delay"])):
        timed = {key[0] for key in ports}
        for port in sorted(name for name in model if pattern.fullmatch(name) and name not in timed):
            failures.append(f"{where}: the block timing lacks port {port}")

    for group, found in rows.items():
        for port, edge, modelled, block, derated in found:
            if abs(modelled - block) > TOLERANCE:
                failures.append(f"{where}: {group} {port} {edge}: model {modelled:.4f} ns, "
                                f"block {block:.4f} ns, differ by {modelled - block:+.4f} ns")
    return rows


def worst(differences):
    return max(differences, key=abs)


def summary(corner, mode, group, found):
    ports = len({port for port, *rest in found})
    if not found:
        return f"{corner:<16} {mode:<8} {group:<10} {0:5d} {0:5d} {'-':>10} {'-':>9} {'-':>12} {'-':>11} {'-':>7}"
    differences = [modelled - block for port, edge, modelled, block, derated in found]
    line = (f"{corner:<16} {mode:<8} {group:<10} {ports:5d} {len(found):5d} "
            f"{worst(differences):+10.4f} {sum(differences) / len(differences):+9.4f}")
    if found[0][4] is None:
        return line + f" {'-':>12} {'-':>11} {'-':>7}"
    gaps = [derated - modelled for port, edge, modelled, block, derated in found]
    ratio = sum(derated / modelled for port, edge, modelled, block, derated in found) / len(found)
    return line + f" {worst(gaps):+12.4f} {sum(gaps) / len(gaps):+11.4f} {100 * (ratio - 1):+6.2f}%"


def main():
    parser = argparse.ArgumentParser(description="Compares timing models with the routed block's timing.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timing", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"),
                        help="block figures of one corner from port_timing.tcl")
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FILE"),
                        help="timing model of one mode and corner")
    arguments = parser.parse_args()

    failures = []
    lines = []
    try:
        timings = {}
        for corner, path in arguments.timing:
            timings[corner] = read_timing(path)
            if timings[corner]["corner"] != corner:
                raise CheckError(f"{path} holds corner {timings[corner]['corner']}, not {corner}")
        for mode, corner, path in arguments.model:
            if corner not in timings:
                raise CheckError(f"no block timing at corner {corner} for {path}")
            if mode not in timings[corner]["modes"]:
                raise CheckError(f"no block timing of mode {mode} at corner {corner}")
            found = compare(read_model(path), timings[corner]["modes"][mode], failures, f"{mode} {corner}")
            clock = timings[corner]["modes"][mode]["clock"]
            lines.append((corner, mode, found, clock))
    except (CheckError, OSError) as error:
        failures.append(str(error))

    report = [f"Timing models of {arguments.revision} against the routed block",
              f"Tolerance {TOLERANCE:.3f} ns on model minus block. Setup arcs are held to the block's",
              "derated timing without clock uncertainty, clock-to-output arcs to its nominal timing,",
              "and derated minus model is the derate that the chip must add to the models' delay arcs.",
              "",
              f"{'corner':<16} {'mode':<8} {'group':<10} {'ports':>5} {'arcs':>5} {'diff_worst':>10} {'diff_mean':>9} "
              f"{'derate_worst':>12} {'derate_mean':>11} {'derate':>7}"]
    for corner, mode, found, clock in lines:
        for group, rows in found.items():
            report.append(summary(corner, mode, group, rows))
    report.append("")
    for corner, mode, found, clock in lines:
        report.append(f"{corner:<16} {mode:<8} clk_core slew {clock['min']:.4f} to {clock['max']:.4f} ns, "
                      f"period {clock['period']:.1f} ns")
    report.append("")
    report.extend(f"FAIL {failure}" for failure in failures)
    report.append("MODEL CHECK FAIL" if failures else "MODEL CHECK PASS")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(report) + "\n")

    # A model from the wrong corner fails every arc, so the terminal gets
    # the first failures and the report all of them.
    shown = [line for line in report if not line.startswith("FAIL ")] if len(failures) > FAILURES_SHOWN else report
    if len(failures) > FAILURES_SHOWN:
        at = shown.index(report[-1])
        shown[at:at] = [f"FAIL {failure}" for failure in failures[:FAILURES_SHOWN]] + \
                       [f"... {len(failures) - FAILURES_SHOWN} more failures in {arguments.report}"]
    print("\n".join(shown))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
