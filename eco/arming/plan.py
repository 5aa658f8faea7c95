#!/usr/bin/env python3
# ============================================================================
# plan.py  Cell plan of the arming ECO on a routed netlist
# ============================================================================

import argparse
import collections
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FANOUT_LIMIT = 8
SCAN_FLOP = "sg13g2_sdfrbpq_1"


# ----------------------------------------------------------------------------
# Netlist and placement
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
        pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
        for match in cell_pattern.finditer(text):
            pins = {pin.group(1): clean(pin.group(2)) for pin in pin_pattern.finditer(match.group(3))}
            self.cells[clean(match.group(2))] = (match.group(1), pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net or net.startswith("1'b"):
                    continue
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def register(self, prefix):
        names = [name for name in self.cells if name.startswith(prefix + "$")]
        if len(names) != 1:
            sys.exit(f"plan: {len(names)} registers named {prefix}")
        return names[0]

    def driven_by(self, net, master_prefix):
        name, _ = self.driver[net]
        if not self.master(name).startswith(master_prefix):
            sys.exit(f"plan: {net} is driven by {self.master(name)}, expected {master_prefix}")
        return name


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

class Plan:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.cells = collections.OrderedDict()
        self.units = {}
        self.reconnect = []
        self.added_loads = collections.Counter()
        self.anchors = {}

    def load_count(self, net):
        return len(self.netlist.loads.get(net, [])) + self.added_loads[net]

    def add(self, unit, name, master, pins):
        for net in pins.values():
            if net in self.cells or net in self.netlist.cells or net == name:
                sys.exit(f"plan: net {net} has the name of a cell")
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net is not None:
                self.added_loads[net] += 1
        self.cells[name] = [master, pins]
        self.units[name] = unit

    def move_load(self, cell, pin, net):
        self.anchors[net] = cell
        old = self.netlist.pin(cell, pin)
        self.added_loads[old] -= 1
        self.added_loads[net] += 1
        self.reconnect.append((cell, pin, net))

    def net_place(self, net):
        points = []
        ends = list(self.netlist.loads.get(net, []))
        if net in self.netlist.driver:
            ends.append(self.netlist.driver[net])
        for name, _ in ends:
            if name in self.places:
                points.append(self.places[name])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Nets that carry the same signal through buffers, with their parity
    def copies(self, net):
        parity = 0
        while net in self.netlist.driver:
            name, _ = self.netlist.driver[net]
            master = self.netlist.master(name)
            if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_")):
                break
            net = self.netlist.pin(name, "A")
            parity ^= 0 if "buf" in master else 1
        found = {net: parity}
        todo = [net]
        while todo:
            current = todo.pop()
            for name, pin in self.netlist.loads.get(current, []):
                master = self.netlist.master(name)
                if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_"):
                    out = self.netlist.pin(name, "X" if "buf" in master else "Y")
                    parity = found[current] ^ (0 if "buf" in master else 1)
                    if out not in found:
                        found[out] = parity
                        todo.append(out)
        return [copy for copy, parity in found.items() if parity == 0]

    # The copy of a signal nearest to a place that can take one more load
    def tap(self, net, place):
        best = None
        for copy in self.copies(net):
            if self.load_count(copy) >= FANOUT_LIMIT:
                continue
            where = self.net_place(copy) or place
            distance = math.dist(where, place)
            if best is None or distance < best[0]:
                best = (distance, copy)
        if best is None:
            sys.exit(f"plan: every copy of {net} is at the fanout limit")
        return best[1]


def centre(points):
    points = [p for p in points if p is not None]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    synth = Netlist(args.synth)
    places = read_places(args.def_file)
    plan = Plan(netlist, places)

    def q(prefix):
        return netlist.pin(netlist.register(prefix), "Q")

    def where(prefix):
        return places[netlist.register(prefix)]

    # ------------------------------------------------------------------------
    # New registers
    # ------------------------------------------------------------------------
    registers = collections.OrderedDict()
    for bit in range(9):
        registers[f"u_core_regs.pre_count[{bit}]$_DFFE_PP0P_"] = ("register file", "post_count[0]")
    registers["u_datapath.u_compare.compare_armed$_DFF_PP0_"] = ("comparators", "compare_live")
    registers["u_datapath.u_edge_qual.qualifier_armed$_DFF_PP0_"] = ("edge qualifier", "compare_live")
    registers["u_datapath.u_edge_qual.armed$_DFFE_PP0P_"] = ("edge qualifier", "compare_live")
    for name in registers:
        if name not in synth.cells:
            sys.exit(f"plan: the resynthesized netlist has no {name}")
        if name in netlist.cells:
            sys.exit(f"plan: {name} is in the start netlist already")
    new_q = {name: synth.pin(name, "Q") for name in registers}

    def new(prefix):
        return new_q[[name for name in registers if name.startswith(prefix + "$")][0]]

    # ------------------------------------------------------------------------
    # PRE_COUNT write
    # ------------------------------------------------------------------------
    # POST_COUNT loads through an a22oi whose A1 input is the inverted write
    # enable of the register at 0x00C. PRE_COUNT takes the same enable.
    post_flop = netlist.register("u_core_regs.post_count[0]")
    inverter = netlist.driven_by(netlist.pin(post_flop, "D"), "sg13g2_inv_")
    select = netlist.driven_by(netlist.pin(inverter, "A"), "sg13g2_a22oi_")
    if netlist.pin(select, "A2") != q("u_core_regs.post_count[0]") or \
       netlist.pin(select, "B1") != q("u_apb_bridge.req_wdata[0]"):
        sys.exit("plan: POST_COUNT[0] does not load through the expected a22oi")
    enable_low = netlist.pin(select, "A1")
    register_file = where("u_core_regs.post_count[0]")
    for half in range(2):
        plan.add("register file", f"arming_pre_enable_{half}_gate", "sg13g2_inv_2",
                 {"A": plan.tap(enable_low, register_file), "Y": f"arming_pre_enable_{half}"})
    for bit in range(9):
        wdata = q(f"u_apb_bridge.req_wdata[{16 + bit}]")
        plan.add("register file", f"arming_pre_mux_{bit}", "sg13g2_mux2_1",
                 {"A0": new(f"u_core_regs.pre_count[{bit}]"),
                  "A1": plan.tap(wdata, where(f"u_apb_bridge.req_wdata[{16 + bit}]")),
                  "S": f"arming_pre_enable_{bit // 5}", "X": f"arming_pre_next_{bit}"})

    # ------------------------------------------------------------------------
    # Arming decision
    # ------------------------------------------------------------------------
    # The cone of compare_armed is copied from the resynthesized netlist.
    # Its leaves are registers, found by name in both netlists.
    decision_flop = "u_datapath.u_compare.compare_armed$_DFF_PP0_"
    leaf_nets = {}
    cone = []
    todo = [synth.pin(decision_flop, "D")]
    seen = set()
    while todo:
        net = todo.pop()
        name, _ = synth.driver[net]
        master = synth.master(name)
        if master.startswith("sg13g2_dfrbp") or master.startswith("sg13g2_sdfrbp"):
            if name in registers:
                leaf_nets[net] = new_q[name]
            else:
                leaf_nets[net] = q(name.split("$")[0])
            continue
        if name in seen:
            continue
        seen.add(name)
        cone.append(name)
        todo.extend(n for p, n in synth.cells[name][1].items() if p not in OUTPUT_PINS)
    mouth = where("u_acq_ctrl.ring_pointer[0]")
    for name in sorted(cone):
        master, pins = synth.cells[name]
        mapped = {}
        for pin, net in pins.items():
            if net in leaf_nets:
                mapped[pin] = plan.tap(leaf_nets[net], mouth) if net not in new_q.values() else leaf_nets[net]
            else:
                mapped[pin] = "arming_decision" + net
        plan.add("ring pointer", "arming_decision" + name, master, mapped)
    decision = "arming_decision" + synth.pin(decision_flop, "D")

    # ------------------------------------------------------------------------
    # Qualifier
    # ------------------------------------------------------------------------
    # The armed live term gates the event, its lane and its slope at their
    # D inputs. The old D nets are the terms with compare_live alone.
    qualifier = where("u_datapath.u_edge_qual.qualifier_event")
    compare_armed = new("u_datapath.u_compare.compare_armed")
    live_next = netlist.pin(netlist.register("u_datapath.u_edge_qual.qualifier_live"), "D")
    plan.add("edge qualifier", "arming_qualifier_armed", "sg13g2_and2_1",
             {"A": plan.tap(live_next, qualifier), "B": compare_armed, "X": "arming_qualifier_armed_next"})
    gated = ["qualifier_event", "qualifier_slope", "qualifier_lane[0]", "qualifier_lane[1]", "qualifier_lane[2]"]
    for index, register in enumerate(gated):
        flop = netlist.register("u_datapath.u_edge_qual." + register)
        old = netlist.pin(flop, "D")
        plan.add("edge qualifier", f"arming_gate_{index}", "sg13g2_and2_1",
                 {"A": old, "B": compare_armed, "X": f"arming_gated_next_{index}"})
        plan.move_load(flop, "D", f"arming_gated_next_{index}")

    # STATUS.ARMED holds until a start
    armed = new("u_datapath.u_edge_qual.armed")
    start = q("u_acq_ctrl.start")
    plan.add("edge qualifier", "arming_armed_hold_gate", "sg13g2_or2_1",
             {"A": armed, "B": new("u_datapath.u_edge_qual.qualifier_armed"), "X": "arming_armed_hold"})
    plan.add("edge qualifier", "arming_armed_clear", "sg13g2_nor2b_1",
             {"A": plan.tap(start, qualifier), "B_N": "arming_armed_hold", "Y": "arming_armed_next"})

    # ------------------------------------------------------------------------
    # Read data
    # ------------------------------------------------------------------------
    # A new register-page read in the idle access state, of offset 3
    # (PRE_COUNT in 24:16) or offset 1 (ARMED in bit 7), decoded from the
    # request fields. The read data of every other state must stay as it
    # was, reachable or not, for the equivalence proof.
    read_place = where("u_core_regs.bus_rdata[16]")
    address = {bit: plan.tap(q(f"u_apb_bridge.req_addr[{bit}]"), read_place) for bit in range(2, 14)}
    write = plan.tap(q("u_apb_bridge.req_write"), read_place)
    access = [plan.tap(q(name), read_place) for name in
              ("u_core_port.bus_valid", "u_core_regs.bus_done", "u_core_regs.access_state[0]",
               "u_core_regs.access_state[1]")]
    decode = [
        ("arming_page_low_gate", "sg13g2_nor4_1",
         {"A": address[5], "B": address[6], "C": address[7], "D": address[8], "Y": "arming_page_low"}),
        ("arming_page_mid_gate", "sg13g2_nor3_1",
         {"A": address[9], "B": address[10], "C": address[13], "Y": "arming_page_mid"}),
        ("arming_page_high_gate", "sg13g2_nor2_1",
         {"A": address[11], "B": address[12], "Y": "arming_page_high"}),
        ("arming_read_gate", "sg13g2_inv_1",
         {"A": write, "Y": "arming_read"}),
        ("arming_valid_low_gate", "sg13g2_inv_1",
         {"A": access[0], "Y": "arming_valid_low"}),
        ("arming_access_new_gate", "sg13g2_nor4_1",
         {"A": "arming_valid_low", "B": access[1], "C": access[2], "D": access[3], "Y": "arming_access_new"}),
        ("arming_page_gate", "sg13g2_and4_1",
         {"A": "arming_page_low", "B": "arming_page_mid", "C": "arming_page_high", "D": "arming_read",
          "X": "arming_page"}),
        ("arming_page_read_gate", "sg13g2_and2_1",
         {"A": "arming_page", "B": "arming_access_new", "X": "arming_page_read"}),
        ("arming_offset_4_low_gate", "sg13g2_inv_1",
         {"A": address[4], "Y": "arming_offset_4_low"}),
        ("arming_offset_3_low_gate", "sg13g2_inv_1",
         {"A": address[3], "Y": "arming_offset_3_low"}),
        ("arming_select_status_gate", "sg13g2_and4_1",
         {"A": "arming_page_read", "B": "arming_offset_4_low", "C": "arming_offset_3_low", "D": address[2],
          "X": "arming_select_status"}),
    ]
    for half in range(2):
        decode.append((f"arming_select_count_{half}_gate", "sg13g2_and4_1",
                       {"A": "arming_page_read", "B": "arming_offset_4_low", "C": address[3], "D": address[2],
                        "X": f"arming_select_count_{half}"}))
    for name, master, pins in decode:
        plan.add("register file", name, master, pins)

    # bus_rdata loads in one of two forms, and in each an and2 on one input
    # pin ORs the new field into the read data:
    # - o21ai: with A2 low it passes the complement of A1, the read data,
    #   and with A2 high it holds Q, so A1 takes the and2,
    # - a21o with Q on A2: B1 is the read data, an a21oi whose A1 and A2
    #   give its complement, so that A1 takes the and2.
    fields = [(7, "arming_select_status", armed)]
    fields += [(16 + bit, f"arming_select_count_{bit // 5}", new(f"u_core_regs.pre_count[{bit}]"))
               for bit in range(9)]
    for bit, select, value in fields:
        flop = netlist.register(f"u_core_regs.bus_rdata[{bit}]")
        output = netlist.pin(flop, "Q")
        top, _ = netlist.driver[netlist.pin(flop, "D")]
        if netlist.master(top).startswith("sg13g2_o21ai_"):
            hold = netlist.driven_by(netlist.pin(top, "B1"), "sg13g2_nand2_")
            if output not in netlist.cells[hold][1].values():
                sys.exit(f"plan: bus_rdata[{bit}] does not hold through its o21ai")
            cell, pin = top, "A1"
        elif netlist.master(top).startswith("sg13g2_a21o_") and netlist.pin(top, "A2") == output:
            cell, pin = netlist.driven_by(netlist.pin(top, "B1"), "sg13g2_a21oi_"), "A1"
        else:
            sys.exit(f"plan: bus_rdata[{bit}] loads through an unexpected {netlist.master(top)}")
        plan.add("register file", f"arming_field_{bit}", "sg13g2_nand2_1",
                 {"A": select, "B": value, "Y": f"arming_field_low_{bit}"})
        plan.add("register file", f"arming_read_{bit}", "sg13g2_and2_1",
                 {"A": netlist.pin(cell, pin), "B": f"arming_field_low_{bit}", "X": f"arming_read_low_{bit}"})
        plan.move_load(cell, pin, f"arming_read_low_{bit}")

    # ------------------------------------------------------------------------
    # Register pins, clock, reset and scan enable
    # ------------------------------------------------------------------------
    d_nets = {f"u_core_regs.pre_count[{bit}]$_DFFE_PP0P_": f"arming_pre_next_{bit}" for bit in range(9)}
    d_nets[decision_flop] = decision
    d_nets["u_datapath.u_edge_qual.qualifier_armed$_DFF_PP0_"] = "arming_qualifier_armed_next"
    d_nets["u_datapath.u_edge_qual.armed$_DFFE_PP0P_"] = "arming_armed_next"

    def clock_of(prefix):
        return netlist.pin(netlist.register(prefix), "CLK")

    reference = {"post_count[0]": "u_core_regs.post_count[0]", "compare_live": "u_datapath.u_compare.compare_live"}
    targets = {
        "u_core_regs.pre_count": centre([register_file, read_place, mouth]),
        "u_datapath.u_compare.compare_armed": centre([mouth, qualifier]),
        "u_datapath.u_edge_qual.qualifier_armed": qualifier,
        "u_datapath.u_edge_qual.armed": qualifier,
    }
    scan_enables = {netlist.pin(name, "SCE") for name, (master, pins) in netlist.cells.items() if "SCE" in pins}
    flop_places = {}
    for name, (unit, ref) in registers.items():
        ref_flop = netlist.register(reference[ref])
        root = clock_of(reference[ref])
        suffix = re.sub(r"^clknet_leaf_\d+_", "", root)
        target = targets[name.split("[")[0].split("$")[0]]

        # A leaf net of the reference register's clock, with room for one
        # more sink, nearest the register's logic.
        leaves = [net for net in netlist.loads if re.fullmatch(r"clknet_leaf_\d+_" + re.escape(suffix), net)
                  and all(netlist.pin(load, "CLK") == net for load, pin in netlist.loads[net] if pin == "CLK")
                  and all(pin == "CLK" for _, pin in netlist.loads[net])
                  and plan.load_count(net) < FANOUT_LIMIT]
        leaf = min(leaves, key=lambda net: math.dist(plan.net_place(net), target))
        place = centre([plan.net_place(leaf), target])
        flop_places[name] = place
        reset = plan.tap(netlist.pin(ref_flop, "RESET_B"), place)
        scan_enable = min((net for net in scan_enables if plan.load_count(net) < FANOUT_LIMIT),
                          key=lambda net: math.dist(plan.net_place(net), place))
        plan.add(unit, name, SCAN_FLOP, {"CLK": leaf, "D": d_nets[name], "RESET_B": reset,
                                          "SCE": scan_enable, "SCD": None, "Q": new_q[name]})

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    # Each new register follows the nearest chain register that is not a
    # synchronizer stage, and takes over the scan input of the register that
    # followed it. The existing registers keep their order.
    chains = collections.defaultdict(list)
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains[int(chain)].append(name.replace("\\", ""))
    # Among the chain registers within 30 um of the nearest, the shortest
    # chain takes the new register, so the chains stay balanced.
    for name, place in flop_places.items():
        candidates = []
        for chain, members in chains.items():
            for index, member in enumerate(members[:-1]):
                if member not in places or "sync" in member or "stage" in member:
                    continue
                candidates.append((math.dist(places[member], place), chain, index))
        nearest = min(candidates)[0]
        _, _, chain, index = min((len(chains[chain]), distance, chain, index)
                                 for distance, chain, index in candidates if distance <= nearest + 30.0)
        chains[chain].insert(index + 1, name)
    for chain, members in chains.items():
        index = 1
        while index < len(members):
            if members[index] not in registers:
                index += 1
                continue
            run_end = index
            while members[run_end] in registers:
                run_end += 1
            following = members[run_end]
            first_input = netlist.pin(following, "SCD")
            for position in range(index, run_end):
                scan_input = first_input if position == index else new_q[members[position - 1]]
                plan.cells[members[position]][1]["SCD"] = scan_input
                plan.added_loads[scan_input] += 1
            plan.move_load(following, "SCD", new_q[members[run_end - 1]])
            index = run_end + 1
    for name in registers:
        if plan.cells[name][1]["SCD"] is None:
            sys.exit(f"plan: {name} is in no scan chain")

    # ------------------------------------------------------------------------
    # Places of the logic
    # ------------------------------------------------------------------------
    # Each gate goes to the centre of the cells on its nets, old and new,
    # refined a few times.
    cell_places = dict(flop_places)
    unit_places = {"register file": register_file, "ring pointer": mouth, "edge qualifier": qualifier,
                   "comparators": qualifier}
    for name in plan.cells:
        cell_places.setdefault(name, unit_places[plan.units[name]])
    net_cells = collections.defaultdict(list)
    for name, (master, pins) in plan.cells.items():
        for net in pins.values():
            net_cells[net].append(name)
    # A gate in front of a reconnected pin goes beside that pin's cell, and
    # an input from the old netlist counts from its driver.
    def driver_place(net):
        if net in netlist.driver and netlist.driver[net][0] in places:
            return places[netlist.driver[net][0]]
        return plan.net_place(net)

    for _ in range(4):
        for name, (master, pins) in plan.cells.items():
            if name in registers:
                continue
            output = [net for pin, net in pins.items() if pin in OUTPUT_PINS][0]
            if output in plan.anchors and plan.anchors[output] in places:
                cell_places[name] = places[plan.anchors[output]]
                continue
            points = []
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net in netlist.driver:
                    points.append(driver_place(net))
                points.extend(cell_places[other] for other in net_cells[net] if other != name)
            cell_places[name] = centre(points)

    # ------------------------------------------------------------------------
    # Fanout
    # ------------------------------------------------------------------------
    for net, added in plan.added_loads.items():
        if added > 0 and plan.load_count(net) > FANOUT_LIMIT:
            sys.exit(f"plan: {net} would drive {plan.load_count(net)} loads")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    # The database keeps the brackets of escaped Verilog names escaped. The
    # plan's own names have none.
    def tcl_name(text):
        return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"

    with open(args.tcl, "w") as out:
        out.write("# generated by eco/arming/plan.py; do not edit\n")
        out.write("set arming_cells {\n")
        for name, (master, pins) in plan.cells.items():
            x, y = cell_places[name]
            pin_list = " ".join(f"{pin} {tcl_name(net)}" for pin, net in pins.items())
            out.write(f"    {{{tcl_name(name)} {master} {x:.3f} {y:.3f} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set arming_reconnect {\n")
        for cell, pin, net in plan.reconnect:
            out.write(f"    {{{tcl_name(cell)} {pin} {tcl_name(net)}}}\n")
        out.write("}\n")

    with open(args.chains_out, "w") as out:
        out.write("# chain position instance\n")
        for chain in sorted(chains):
            for index, name in enumerate(chains[chain]):
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                out.write(f"{chain} {index} {escaped}\n")

    with open(args.registers, "w") as out:
        out.write("# new registers of the arming ECO\n")
        out.write("".join(name + "\n" for name in registers))

    counts = collections.Counter(plan.units[name] for name in plan.cells)
    flops = collections.Counter(plan.units[name] for name in registers)
    with open(args.report, "w") as out:
        out.write("Cells added by the arming ECO, by unit\n")
        out.write(f"  {'unit':<16} {'registers':>9} {'gates':>6}\n")
        for unit in sorted(counts):
            out.write(f"  {unit:<16} {flops[unit]:>9} {counts[unit] - flops[unit]:>6}\n")
        out.write(f"  {'total':<16} {len(registers):>9} {len(plan.cells) - len(registers):>6}\n")
        out.write(f"\nPins reconnected: {len(plan.reconnect)}\n")
        out.write("Chain lengths: " + " ".join(str(len(chains[c])) for c in sorted(chains)) + "\n")
        out.write("\n  instance                                          master             x (um)   y (um)\n")
        for name, (master, pins) in plan.cells.items():
            x, y = cell_places[name]
            out.write(f"  {name:<49} {master:<18} {x:8.1f} {y:8.1f}\n")
    print(open(args.report).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
