#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Holds a placed layout to the floorplan and scan plan
# ============================================================================

import argparse
import json
import re
import sys

UTILIZATION            = 0.52
UTILIZATION_TOLERANCE  = 0.01
ASPECT_RATIO           = 1.5
ASPECT_TOLERANCE       = 0.01
MACRO_HALO             = 40.0
CHANNEL_HALO           = 10.0
EDGE_REACH             = 100.0
SCAN_CHAINS            = 8
SCAN_BALANCE           = 0.10
TRIG_OFFSET            = 300.0
TRIG_TOLERANCE         = 100.0
SIGNAL_LAYERS          = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS             = {"Metal2", "Metal3"}
SUPPLY_LAYER           = "TopMetal1"

# The chip's TopMetal2 straps cross the block every 100 um, from 100 um
# above its south edge, and an east-edge pin keeps clear of their lines.
CHIP_STRAP_PITCH       = 100.0
CHIP_STRAP_CLEARANCE   = 5.0
TRIG_ORDER             = (["trig_valid", "trig_slope"] + [f"trig_lane[{bit}]" for bit in range(3)]
                          + [f"trig_cmp[{bit}]" for bit in range(16)])

FILL                   = re.compile(r"^sg13g2_fill_\d+$")

RING_MASTER            = "RM_IHPSG13_1P_512x16_c2_bm_bist"
COEF_MASTER            = "RM_IHPSG13_1P_512x64_c2_bm_bist"
OFFS_MASTER            = "RM_IHPSG13_1P_512x32_c2_bm_bist"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Sizes, classes and pin directions of the cells."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def sections(text):
    """The DEF's sections by name, as lists of statements ending in ';'."""
    found = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        found[match.group(1)] = [item.strip() for item in body.split(";") if item.strip()]
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count, step / units))
    parts = sections(text)

    components = {}
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
        }

    pins = {}
    for item in parts.get("PINS", []):
        match = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\w+)", item)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        entry = pins.setdefault(match.group(1), {
            "net": match.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layers": set(),
            "points": [],
        })
        for layer_match in re.finditer(r"\+ LAYER (\S+)", item):
            entry["layers"].add(layer_match.group(1))
        if place:
            entry["points"].append((float(place.group(2)) / units, float(place.group(3)) / units))

    nets = {}
    for item in parts.get("NETS", []):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

    blockages = []
    for item in parts.get("BLOCKAGES", []):
        if "PLACEMENT" not in item:
            continue
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        kind = "soft" if "+ SOFT" in item else "partial" if "+ PARTIAL" in item else "hard"
        blockages.append((kind, [float(value) / units for value in box.groups()]))

    special = parts.get("SPECIALNETS", [])
    return {
        "die": die, "rows": rows, "components": components, "pins": pins,
        "nets": nets, "blockages": blockages, "special": special,
    }


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def placed_halo(component):
    """The halo as left, bottom, right, top in the placed frame."""
    left, bottom, right, top = component["halo"]
    if component["orient"] in ("S", "FS"):
        bottom, top = top, bottom
    if component["orient"] in ("S", "FN"):
        left, right = right, left
    return [left, bottom, right, top]


def core_box(rows):
    """The rows' extent; rows cut round macros still reach every core edge."""
    heights = sorted({round(y, 3) for _, y, _, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    return [min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + height]


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failures += 1
            print(f"FAIL  {name}")
            for fault in faults[:20]:
                print(f"      {fault}")
            if len(faults) > 20:
                print(f"      ... {len(faults) - 20} more")
        else:
            print(f"PASS  {name}" + (f"  ({detail})" if detail else ""))


def macros_of(layout, masters, plan):
    """Ring, coefficient and offset SRAMs. A plan with a ring_row names its
    SRAMs; without one the ring is eight 512x16s in two rows."""
    if "ring_row" in plan:
        components = layout["components"]
        ring = {index: name for index, name in enumerate(plan["ring_row"]) if name in components}
        coef, offs = (name if name in components else None for name in plan["north_row"])
        return {"ring": ring, "coef": coef, "offs": offs, "row": plan["ring_row"]}
    found = {"ring": {}, "coef": None, "offs": None, "row": None}
    for name, component in layout["components"].items():
        master = component["master"]
        if master == RING_MASTER:
            lane = re.search(r"u_ring_ram\\?\[(\d+)\\?\]", name)
            found["ring"][int(lane.group(1)) if lane else -1] = name
        elif master == COEF_MASTER:
            found["coef"] = name
        elif master == OFFS_MASTER:
            found["offs"] = name
    return found


def check_outline(report, layout, plan, core):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    faults = []
    if abs(ratio - ASPECT_RATIO) > ASPECT_RATIO * ASPECT_TOLERANCE:
        faults.append(f"die {width:.2f} x {height:.2f} um has a ratio of {ratio:.3f}, not 3:2")
    for key, value in (("die_width_um", width), ("die_height_um", height),
                       ("core_width_um", core[2] - core[0]), ("core_height_um", core[3] - core[1])):
        if abs(plan[key] - value) > 0.5:
            faults.append(f"{key} is {value:.2f} in the layout and {plan[key]:.2f} in the plan")
    report.result("outline 3:2", faults, f"{width:.2f} x {height:.2f} um, ratio {ratio:.3f}")


def check_utilization(report, layout, plan, masters, core, routed):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in layout["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"] == "BLOCK":
            macros += width * height
        elif not FILL.match(component["master"]):
            cells += width * height
    placed = (cells + macros) / core_area
    planned = plan["planned_utilization"]
    faults = []
    if routed:
        if abs(placed - UTILIZATION) > UTILIZATION_TOLERANCE:
            faults.append(f"routed cells and SRAMs fill {100 * placed:.2f}% of the core, "
                          f"not {100 * UTILIZATION:.0f}% within 1 point")
        report.result("utilization", faults,
                      f"routed {100 * placed:.2f}%: cells {cells:,.0f} um2 and SRAMs {macros:,.0f} um2 "
                      f"over a core of {core_area:,.0f} um2, fill left out")
        return
    if abs(planned - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"planned utilization {100 * planned:.1f}% is not {100 * UTILIZATION:.0f}% within 1 point")
    if placed > planned + UTILIZATION_TOLERANCE:
        faults.append(f"placed cells already fill {100 * placed:.1f}%, beyond the plan of {100 * planned:.1f}%")
    report.result("utilization", faults,
                  f"planned {100 * planned:.1f}% after repair and tree, placed {100 * placed:.1f}% now")


def check_ring_row(report, layout, masters, macros, core, plan):
    components = layout["components"]
    faults = []
    blocks = [name for name, component in components.items() if masters[component["master"]]["class"] == "BLOCK"]
    if len(blocks) != plan["sram_count"]:
        faults.append(f"{len(blocks)} SRAMs, the plan has {plan['sram_count']}")
    missing = [name for name in macros["row"] + plan["north_row"] if name not in components]
    if missing:
        faults.append(f"missing SRAMs {missing}")
        report.result("macro orientation and order", faults)
        return
    for row, orient, edge in ((macros["row"], "FS", "south"), (plan["north_row"], "N", "north")):
        boxes = [footprint(components[name], masters) for name in row]
        for name in row:
            if components[name]["orient"] != orient:
                faults.append(f"{name} is {components[name]['orient']}, the {edge} row wants {orient}")
        if abs(boxes[0][0] - core[0]) > 1.0:
            faults.append(f"the {edge} row does not start at the west edge of the core")
        for name, box in zip(row, boxes):
            height = box[1] - core[1] if edge == "south" else core[3] - box[3]
            if abs(height) > 1.0:
                faults.append(f"{name} is not on the {edge} edge of the core")
        for (left, left_box), (right, right_box) in zip(zip(row, boxes), zip(row[1:], boxes[1:])):
            gap = right_box[0] - left_box[2]
            if abs(gap - MACRO_HALO) > 1.0:
                faults.append(f"{left} and {right} stand {gap:.1f} um apart, not in order {MACRO_HALO:.0f} um apart")
    for name in blocks:
        if layout["die"][2] - footprint(components[name], masters)[2] < EDGE_REACH:
            faults.append(f"{name} stands at the east edge")
    report.result("macro orientation and order", faults,
                  f"ring row of {len(macros['row'])} FS on the south edge, {len(plan['north_row'])} R0 on the north")


def check_macros(report, layout, masters, macros, core, plan):
    if macros["row"]:
        check_ring_row(report, layout, masters, macros, core, plan)
        return
    components = layout["components"]
    faults = []
    ring = macros["ring"]
    if sorted(ring) != list(range(8)) or not macros["coef"] or not macros["offs"]:
        faults.append("expected u_ring_ram[0..7], u_coef_ram and u_offs_ram")
        report.result("macro orientation and order", faults)
        return
    boxes = {lane: footprint(components[ring[lane]], masters) for lane in ring}
    for lane, name in ring.items():
        orient = components[name]["orient"]
        wanted = "FS" if lane < 4 else "N"
        if orient != wanted:
            faults.append(f"{name} is {orient}, the {'lower' if lane < 4 else 'upper'} ring row wants {wanted}")
    for row in (range(0, 4), range(4, 8)):
        lanes = list(row)
        if [lane for lane in sorted(lanes, key=lambda lane: boxes[lane][0])] != lanes:
            faults.append(f"ring lanes {lanes[0]} to {lanes[-1]} are not in lane order from the west")
        for left, right in zip(lanes, lanes[1:]):
            gap = boxes[right][0] - boxes[left][2]
            if abs(gap - MACRO_HALO) > 1.0:
                faults.append(f"ring lanes {left} and {right} stand {gap:.1f} um apart")
    channel = boxes[4][1] - boxes[0][3]
    if not 80.0 <= channel <= 120.0:
        faults.append(f"the ring channel is {channel:.1f} um high")
    if abs(boxes[0][0] - core[0]) > 1.0 or abs(boxes[0][1] - core[1]) > 1.0:
        faults.append("the ring does not start at the south-west corner of the core")
    for key in ("coef", "offs"):
        name = macros[key]
        box = footprint(components[name], masters)
        if components[name]["orient"] != "N":
            faults.append(f"{name} is {components[name]['orient']}, not R0")
        if abs(box[3] - core[3]) > 1.0:
            faults.append(f"{name} is not on the north edge")
    coef = footprint(components[macros["coef"]], masters)
    offs = footprint(components[macros["offs"]], masters)
    if abs(coef[0] - core[0]) > 1.0 or offs[0] < coef[2]:
        faults.append("u_coef_ram and u_offs_ram are not placed from the west")
    # The east edge stays free for the ECO revision.
    for name, component in components.items():
        if masters[component["master"]]["class"] == "BLOCK":
            if layout["die"][2] - footprint(component, masters)[2] < EDGE_REACH:
                faults.append(f"{name} stands at the east edge")
    report.result("macro orientation and order", faults, "ring rows MX and R0, coef and offs R0")


def check_halos(report, layout, masters, macros, plan):
    components = layout["components"]
    ring_names = set(macros["ring"].values())
    faults = []
    zones = []
    for name, component in components.items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        if component["halo"] is None:
            faults.append(f"{name} has no halo")
            continue
        left, bottom, right, top = component["halo"]
        channel_side = bottom if name in ring_names else MACRO_HALO
        if min(left, right, top) < MACRO_HALO or channel_side < CHANNEL_HALO:
            faults.append(f"{name} has a halo of {component['halo']} um")
        box = footprint(component, masters)
        halo = placed_halo(component)
        zones.append((name, [box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]]))
    intruders = 0
    for name, component in components.items():
        if masters[component["master"]]["class"] == "BLOCK" or component["x"] is None:
            continue
        box = footprint(component, masters)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for macro, zone in zones:
            if zone[0] < centre[0] < zone[2] and zone[1] < centre[1] < zone[3]:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} lies in the halo of {macro}")
    if intruders > 5:
        faults.append(f"{intruders} cells lie in macro halos")
    soft = [box for kind, box in layout["blockages"] if kind == "soft"]
    gaps = plan.get("soft_blockages", 7)
    if len(soft) < gaps:
        faults.append(f"{len(soft)} soft blockages; the gaps between neighbouring SRAMs need {gaps}")
    report.result("keep-outs and halos", faults, f"{len(zones)} halos, {len(soft)} soft blockages")


def check_pins(report, layout, masters, macros, revision):
    die = layout["die"]
    components = layout["components"]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    place = {}
    for name, pin in signal.items():
        if not pin["points"]:
            faults.append(f"{name} has no pin")
            continue
        place[name] = pin["points"][0]
        if not pin["layers"] <= PIN_LAYERS:
            faults.append(f"{name} is on {sorted(pin['layers'])}")

    def side(name):
        if re.match(r"(adc_|clk_core$|rst_core_n$)", name):
            return "west"
        if name.startswith("trig_"):
            return "east" if revision == "eco" else "north"
        if re.match(r"(test_mode$|scan_)", name):
            return "north"
        if re.match(r"(cap_|apb_|clk_apb$|rst_apb_n$)", name):
            return "south"
        return None

    for name, point in place.items():
        edge = edge_of(point, die)
        wanted = side(name)
        if wanted is None:
            faults.append(f"{name} belongs to no interface")
        elif edge != wanted:
            faults.append(f"{name} is on the {edge} edge, its interface is on the {wanted}")

    # ADC lanes in order from the south, core clock and reset in the middle.
    adc = [f"adc_data[{bit}]" for bit in range(64)]
    if all(name in place for name in adc):
        heights = [place[name][1] for name in adc]
        if heights != sorted(heights):
            faults.append("adc_data is not in lane order from the south")
        for name in ("clk_core", "rst_core_n"):
            if name in place and not place["adc_data[31]"][1] < place[name][1] < place["adc_data[32]"][1]:
                faults.append(f"{name} is not between lanes 3 and 4")

    # Test pins east of u_offs_ram and its halo, trigger pins east of them.
    offs = components[macros["offs"]] if macros["offs"] else None
    tests = [name for name in place if re.match(r"(test_mode$|scan_)", name)]
    trigs = [name for name in place if name.startswith("trig_")]
    if offs:
        east = footprint(offs, masters)[2] + MACRO_HALO
        for name in tests:
            if place[name][0] < east:
                faults.append(f"{name} lies west of u_offs_ram's halo")
    if revision == "base" and tests and trigs and \
            min(place[name][0] for name in trigs) < max(place[name][0] for name in tests):
        faults.append("trigger pins are not all east of the test pins")

    # ECO revision: trigger pins in the north half of the east edge, in
    # order from the north, clear of the chip's straps.
    if revision == "eco" and all(name in place for name in TRIG_ORDER):
        heights = [place[name][1] for name in TRIG_ORDER]
        if heights != sorted(heights, reverse=True):
            faults.append("trigger pins are not in order from the north")
        for name in TRIG_ORDER:
            y = place[name][1] - die[1]
            if y < (die[3] - die[1]) / 2:
                faults.append(f"{name} lies in the south half of the east edge")
            nearest = round(y / CHIP_STRAP_PITCH) * CHIP_STRAP_PITCH
            if abs(y - nearest) < CHIP_STRAP_CLEARANCE:
                faults.append(f"{name} at y = {y:.2f} um lies under the chip strap at {nearest:.0f} um")

    # Capture and APB east of the ring.
    ring_east = max(footprint(components[name], masters)[2] for name in macros["ring"].values())
    for name in place:
        if re.match(r"(cap_|apb_|clk_apb$|rst_apb_n$)", name) and place[name][0] < ring_east + MACRO_HALO:
            faults.append(f"{name} lies west of the ring's east edge and halo")

    # No pin within the span of a macro that stands at its edge.
    for macro, component in components.items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        box = footprint(component, masters)
        halo = placed_halo(component) if component["halo"] else [0.0] * 4
        reach = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
        for name, point in place.items():
            edge = edge_of(point, die)
            if reach[edge] > EDGE_REACH:
                continue
            if edge in ("west", "east"):
                inside = box[1] - halo[1] <= point[1] <= box[3] + halo[3]
            else:
                inside = box[0] - halo[0] <= point[0] <= box[2] + halo[2]
            if inside:
                faults.append(f"{name} lies within the span of {macro} on the {edge} edge")

    counts = {}
    for point in place.values():
        edge = edge_of(point, die)
        counts[edge] = counts.get(edge, 0) + 1
    report.result("pins by interface and side", faults,
                  ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("west", "north", "south", "east")))


def check_trig_registers(report, layout, masters):
    die = layout["die"]
    components = layout["components"]
    drivers = {}
    for name, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance != "PIN" and instance in components:
                direction = masters[components[instance]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    drivers[name] = (instance, pin)
    inputs = {}
    for name, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance != "PIN" and instance in components:
                inputs.setdefault(instance, {})[pin] = name

    faults = []
    found = 0
    for name, pin in layout["pins"].items():
        if not name.startswith("trig_"):
            continue
        net = pin["net"]
        register = None
        for _ in range(4):
            if net not in drivers:
                break
            instance, _ = drivers[net]
            if re.match(r"sg13g2_buf_", components[instance]["master"]):
                net = inputs.get(instance, {}).get("A")
                continue
            register = instance
            break
        if register is None:
            faults.append(f"{name} has no register behind it")
            continue
        found += 1
        box = footprint(components[register], masters)
        from_east = die[2] - (box[0] + box[2]) / 2
        from_north = die[3] - (box[1] + box[3]) / 2
        if abs(from_east - TRIG_OFFSET) > TRIG_TOLERANCE or abs(from_north - TRIG_OFFSET) > TRIG_TOLERANCE:
            faults.append(f"{register} stands {from_east:.0f} um from the east and {from_north:.0f} um from the north")
    report.result("trigger-event registers in the north-east corner", faults, f"{found} registers")


def instance_is_input_port(layout, name):
    return layout["pins"][name].get("direction") == "INPUT"


def check_chains(report, layout, masters, chains_path):
    components = layout["components"]
    nets = layout["nets"]
    chains = {}
    for line in open(chains_path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append((int(position), name))
    chains = {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}

    faults = []
    if sorted(chains) != list(range(SCAN_CHAINS)):
        faults.append(f"chains {sorted(chains)}, expected 0 to {SCAN_CHAINS - 1}")
    lengths = [len(members) for members in chains.values()]
    longest = max(lengths) if lengths else 0
    if longest and (longest - min(lengths)) > SCAN_BALANCE * longest:
        faults.append(f"chain lengths {lengths} differ by more than 10% of the longest")

    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    listed = [name for members in chains.values() for name in members]
    if set(listed) != scan_flops or len(listed) != len(scan_flops):
        faults.append(f"{len(listed)} chain entries for {len(scan_flops)} scan flops")

    # Placement may buffer a link, also with pairs of inverters, and hold
    # repair may make a link's buffer a delay cell, so each scan input is
    # traced back to the flop or port that drives it.
    pin_of = {}
    driver_of = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            pin_of[(instance, pin)] = name
            if instance == "PIN" and pin in layout["pins"] and instance_is_input_port(layout, pin):
                driver_of[name] = ("PIN", pin)
            elif instance in components and masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                driver_of[name] = (instance, pin)

    def source(net):
        inverted = False
        for _ in range(64):
            instance, pin = driver_of.get(net, (None, None))
            if instance is None or instance == "PIN":
                break
            master = components[instance]["master"]
            if not re.match(r"sg13g2_(buf_|inv_|dlygate)", master):
                break
            inverted ^= master.startswith("sg13g2_inv_")
            net = pin_of.get((instance, "A"))
        return (None, None) if inverted else (instance, pin)

    for chain, members in chains.items():
        previous = ("PIN", f"scan_in[{chain}]")
        for name in members:
            if source(pin_of.get((name, "SCD"))) != previous:
                faults.append(f"chain {chain}: {name} does not take its scan input from the link before")
                break
            previous = (name, "Q")
        if source(layout["pins"].get(f"scan_out[{chain}]", {}).get("net")) != previous:
            faults.append(f"chain {chain} does not end at scan_out[{chain}]")
        if members and re.search(r"\.first_stage(\\?\[\d+\\?\])?(\$|$)", members[-1]):
            faults.append(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
    report.result("scan chains", faults, f"{len(chains)} chains of {min(lengths, default=0)} to {longest} flops")


def check_layers(report, layout, plan):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = plan[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            faults.append(f"{key} {plan[key]} reach beyond Metal1 to Metal5")
    for item in layout["special"]:
        if "TopMetal2" in item:
            faults.append(f"supply net {item.split()[1]} uses TopMetal2")
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} is on {sorted(pin['layers'])}")
    report.result("routing layers", faults, f"signals {plan['signal_layers']}, supply pins on {SUPPLY_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan plan.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--revision", choices=["base", "eco"], default="base")
    parser.add_argument("--check", action="append", help="run only this check (repeatable)")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout: utilization from its cells and SRAMs, at 52%% within 1 point")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.layout)
    plan = json.load(open(arguments.plan))
    core = core_box(layout["rows"])
    macros = macros_of(layout, masters, plan)

    unknown = {component["master"] for component in layout["components"].values()} - set(masters)
    if unknown:
        print(f"ERROR unknown cells {sorted(unknown)}")
        return 2

    checks = {
        "outline":     lambda: check_outline(report, layout, plan, core),
        "utilization": lambda: check_utilization(report, layout, plan, masters, core, arguments.routed),
        "macros":      lambda: check_macros(report, layout, masters, macros, core, plan),
        "halos":       lambda: check_halos(report, layout, masters, macros, plan),
        "pins":        lambda: check_pins(report, layout, masters, macros, arguments.revision),
        "trigger":     lambda: check_trig_registers(report, layout, masters),
        "chains":      lambda: check_chains(report, layout, masters, arguments.chains),
        "layers":      lambda: check_layers(report, layout, plan),
    }
    selected = arguments.check or list(checks)
    unknown = set(selected) - set(checks)
    if unknown:
        print(f"ERROR unknown checks {sorted(unknown)}")
        return 2

    report = Report()
    for name in selected:
        checks[name]()
    print(f"{len(selected) - report.failures} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
