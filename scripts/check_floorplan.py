#!/usr/bin/env python3
"""Holds the floorplan and placed DEFs and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

# The specification's floorplan and scan targets
TARGETS = {
    "utilization_pct": 53.0,
    "utilization_tolerance_pct": 1.0,
    "aspect_ratio": 1.3,
    "aspect_tolerance": 0.02,
    "scan_chains": 8,
    "chain_spread": 0.05,
    "macro_order": ["r0", "r1", "z0", "z1", "cb", "ce", "p0", "p1", "x0", "x1"],
    "clock_corner_um": 10.0,
    "m9_max_pitch_um": 40.0,
}

PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"s_axil_", "south"),
    (r"lite_phase$", "south"),
    (r"scan_", "south"),
    (r"clk$", "south"),
    (r"rst_n$", "south"),
    (r"lite_rst_n$", "south"),
]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT_NAMES = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
# the scan output gate passes the chain on its A input, ANDed with the scan enable
SCAN_OUT_GATE = re.compile(r"^AND2")


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# settings of the flow

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
            if match:
                value = match.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


# library views

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF

def def_sections(path):
    """Yields each statement of each section as a list of tokens."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                yield "HEADER", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement
                statement = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special": []}
    for section, words in def_sections(path):
        if section == "HEADER":
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "orient": words[5], "count": count_x * count_y, "step": step_x})
        elif section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            component = {"master": master, "status": None, "x": 0, "y": 0, "orient": "N"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component["status"] = word
                    component["x"] = int(words[index + 2])
                    component["y"] = int(words[index + 3])
                    component["orient"] = words[index + 5]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "x": None, "y": None, "boxes": []}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    pin["boxes"].append(tuple(int(words[index + offset]) for offset in (3, 4, 7, 8)))
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    pin["x"], pin["y"] = int(words[index + 2]), int(words[index + 3])
                index += 1
            design["pins"].setdefault(unescape(words[1]), pin)
        elif section == "NETS":
            name = unescape(words[1])
            terminals = []
            routed_layers = set()
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    terminals.append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                else:
                    index += 1
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and words[index + 1] in LAYER_ORDER:
                    routed_layers.add(words[index + 1])
            design["nets"][name] = {"terminals": terminals, "layers": routed_layers}
        elif section == "SPECIALNETS":
            net = unescape(words[1])
            index = 0
            while index < len(words):
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words) \
                        and words[index + 1] in LAYER_ORDER:
                    layer, width = words[index + 1], int(words[index + 2])
                    shape = None
                    points = []
                    index += 3
                    while index < len(words) and words[index] not in ("NEW", ";"):
                        if words[index] == "SHAPE":
                            shape = words[index + 1]
                        elif words[index] == "(":
                            x = words[index + 1]
                            y = words[index + 2]
                            points.append((x, y))
                            index += 3
                        index += 1
                    resolved = []
                    for x, y in points:
                        last = resolved[-1] if resolved else (0, 0)
                        resolved.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    design["special"].append({"net": net, "layer": layer, "width": width,
                                              "shape": shape, "points": resolved})
                    continue
                index += 1
    return design


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    width, height = width * units, height * units
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# checks

class Report:
    def __init__(self):
        self.faults = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.faults += 1


def macros_of(design, masters):
    return {name: component for name, component in design["components"].items()
            if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}


def core_box(design, masters):
    if not design["rows"]:
        return None
    boxes = []
    for row in design["rows"]:
        width = row["count"] * row["step"]
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"]))
    height = 0.27 * design["units"]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes) + height)


def check_outline(report, design, masters, settings, limits, stage):
    units = design["units"]
    die = design["die"]
    core = core_box(design, masters)
    if die is None or core is None:
        report.item(f"outline ({stage})", False, "no die area or rows in the DEF")
        return

    # the frozen outline, to the DEF unit
    try:
        frozen_die = tuple(round(float(value) * units) for value in settings["die_area"])
        frozen_core = tuple(round(float(value) * units) for value in settings["core_area"])
    except (KeyError, ValueError):
        report.item(f"outline ({stage})", False, "no die_area or core_area in the settings")
        return
    core = tuple(round(value) for value in core)
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    goal = next((entry["max"] for entry in limits.get("goal", []) if entry.get("figure") == "die_area_um2"), None)
    ok = die == frozen_die and core == frozen_core and goal is not None and die_area <= goal
    report.item(f"outline ({stage})", ok,
                f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um ({die_area:,.0f} um2, goal {goal}), "
                f"core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um"
                + ("" if die == frozen_die and core == frozen_core else
                   f", frozen die {' '.join(settings['die_area'])} and core {' '.join(settings['core_area'])}"))

    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = TARGETS["aspect_ratio"]
    report.item(f"aspect ratio ({stage})", abs(aspect / target - 1) <= TARGETS["aspect_tolerance"],
                f"die {aspect:.3f} against {target}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height * units * units
    utilization = 100.0 * used / core_area
    if stage == "floorplan":
        ok = abs(utilization - TARGETS["utilization_pct"]) <= TARGETS["utilization_tolerance_pct"]
        report.item("start utilization", ok, f"{utilization:.1f}% against {TARGETS['utilization_pct']}% "
                    f"(within {TARGETS['utilization_tolerance_pct']} points)")
    else:
        print(f"note  placed utilization     {utilization:.1f}%")


def check_macros(report, design, masters, settings):
    units = design["units"]
    macros = macros_of(design, masters)
    core = core_box(design, masters)
    order = TARGETS["macro_order"]
    found = {}
    for name, component in macros.items():
        match = re.search(r"u_sram_(\w+?)[./]", name)
        if match:
            found[match.group(1)] = (name, component)
    report.item("macro count", sorted(found) == sorted(order) and len(macros) == len(order),
                f"{len(macros)} macros: {' '.join(sorted(found))}")
    if sorted(found) != sorted(order):
        return
    boxes = {tag: box_of(found[tag][1], masters, units) for tag in order}

    # one row along the north edge, west to east in the planned order
    tops = [boxes[tag][3] for tag in order]
    flush = all(abs(top - core[3]) <= 0.1 * units for top in tops) and len({boxes[tag][1] for tag in order}) == 1
    report.item("macro row", flush, f"tops {min(tops) / units:.3f} to {max(tops) / units:.3f} um, core top {core[3] / units:.3f} um")
    by_x = sorted(order, key=lambda tag: boxes[tag][0])
    report.item("macro order", by_x == order, "west to east " + " ".join(by_x))

    # pairs mirrored: pins of the west one face east (R180), of the east one west (MX)
    least = float(settings.get("least_pin_channel", 0))
    for pair in range(len(order) // 2):
        west, east = order[2 * pair], order[2 * pair + 1]
        west_orient = ORIENT_NAMES.get(found[west][1]["orient"])
        east_orient = ORIENT_NAMES.get(found[east][1]["orient"])
        channel = (boxes[east][0] - boxes[west][2]) / units
        ok = west_orient == "R180" and east_orient == "MX" and least <= channel <= float(settings["pin_channel"]) + 1.0
        report.item(f"pair {west}/{east}", ok, f"{west_orient}/{east_orient}, pin channel {channel:.2f} um")

    # keep-outs: no row and no cell within the halo
    halo = float(settings["macro_halo"]) * units
    keep_outs = [(box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1) for box in boxes.values()]
    rows_inside = 0
    for row in design["rows"]:
        row_box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + 0.27 * units)
        rows_inside += any(overlaps(row_box, keep_out) for keep_out in keep_outs)
    cells_inside = []
    for name, component in design["components"].items():
        if name in macros or component["status"] is None:
            continue
        cell = box_of(component, masters, units)
        if any(overlaps(cell, keep_out) for keep_out in keep_outs):
            cells_inside.append(name)
    report.item("macro keep-outs", rows_inside == 0 and not cells_inside,
                f"halo {halo / units} um: {rows_inside} rows and {len(cells_inside)} cells inside"
                + (f", such as {cells_inside[0]}" if cells_inside else ""))


def check_pins(report, design, masters):
    units = design["units"]
    die = design["die"]
    macros = macros_of(design, masters)
    row_bottom = min((box_of(component, masters, units)[1] for component in macros.values()), default=die[3])
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = None
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, name):
                side = wanted
                break
        if side is None or pin["x"] is None:
            wrong.append(f"{name} (no side or unplaced)")
            continue
        counted += 1
        edges = {"west": pin["x"] <= die[0] + units, "east": pin["x"] >= die[2] - units,
                 "south": pin["y"] <= die[1] + units, "north": pin["y"] >= die[3] - units}
        if not edges[side]:
            wrong.append(f"{name} not on the {side} edge")
        elif side in ("west", "east") and pin["y"] >= row_bottom:
            wrong.append(f"{name} beside the macro row")
        elif name.startswith("s_axil_") and pin["x"] > (die[0] + die[2]) / 2:
            wrong.append(f"{name} in the east half")
    report.item("pin sides", not wrong and counted > 0,
                f"{counted} signal pins" + (f", {len(wrong)} misplaced: {'; '.join(wrong[:4])}" if wrong else ""))
    clock = design["pins"].get("clk")
    ok = clock is not None and clock["x"] is not None and clock["x"] - die[0] <= TARGETS["clock_corner_um"] * units \
        and clock["y"] <= die[1] + units
    report.item("clock pin", ok, "clk at " + (f"{clock['x'] / units:.2f} {clock['y'] / units:.2f} um" if clock else "nowhere"))


def check_layers(report, design, settings, limits):
    top = limits.get("routing", {}).get("top_layer", "M7")
    top_supply = limits.get("routing", {}).get("top_supply_layer", "M9")
    signal_range = settings.get("signal_layers", "")
    low, _, high = signal_range.partition("-")
    ok = settings.get("top_signal_layer") == top and layer_index(high) <= layer_index(top) and layer_index(low) >= 0
    report.item("signal layer settings", ok, f"signals {signal_range}, top {settings.get('top_signal_layer')} against {top}")
    supply = settings.get("supply_layers", [])
    report.item("supply layer settings", isinstance(supply, list) and all(layer_index(layer) >= layer_index("M8") for layer in supply),
                f"supply straps on {' '.join(supply) if isinstance(supply, list) else supply}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and any(layer_index(layer) > layer_index(top) for layer in pin["layers"])]
    high_wires = [name for name, net in design["nets"].items() if any(layer_index(layer) > layer_index(top) for layer in net["layers"])]
    report.item("signal layers", not high_pins and not high_wires,
                f"{len(high_pins)} pins and {len(high_wires)} nets above {top}")
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ok = bool(supply_pins) and all(pin["layers"] and set(pin["layers"]) == {top_supply} for pin in supply_pins.values())
    report.item("supply pins", ok, ", ".join(f"{name} on {' '.join(sorted(set(pin['layers'])))}" for name, pin in supply_pins.items()))


def check_grid(report, design, masters, settings):
    units = design["units"]
    low_straps = []
    m9 = {}
    for wire in design["special"]:
        if len(wire["points"]) < 2:
            continue
        (x0, y0), (x1, y1) = wire["points"][0], wire["points"][-1]
        length = abs(x1 - x0) + abs(y1 - y0)
        if wire["shape"] == "FOLLOWPIN":
            if wire["layer"] not in ("M1", "M2"):
                low_straps.append(f"rail on {wire['layer']}")
            continue
        if layer_index(wire["layer"]) < layer_index("M8") and length > 2 * units:
            low_straps.append(f"{wire['net']} {wire['shape']} on {wire['layer']}, {length / units:.1f} um")
        if wire["layer"] == "M9" and x0 == x1 and wire["shape"] == "STRIPE":
            m9.setdefault(wire["net"], []).append((x0 - wire["width"] / 2, x0 + wire["width"] / 2, min(y0, y1), max(y0, y1)))
    report.item("no strap below M8", not low_straps,
                f"{len(low_straps)} supply wires below M8 besides rails" + (f": {low_straps[0]}" if low_straps else ""))

    # an M9 pair over every macro and every pin channel, none too far apart
    macros = sorted((box_of(component, masters, units) for component in macros_of(design, masters).values()), key=lambda box: box[0])
    spans = [(box[0], box[2]) for box in macros]
    spans += [(macros[index][2], macros[index + 1][0]) for index in range(0, len(macros) - 1, 2)]
    bare = []
    for left, right in spans:
        for net in ("VDD", "VSS"):
            if not any(strap[0] >= left and strap[1] <= right for strap in m9.get(net, [])):
                bare.append(f"{net} over {left / units:.1f}-{right / units:.1f} um")
    report.item("M9 over macros", bool(macros) and not bare,
                f"{len(spans)} macros and channels" + (f", missing {'; '.join(bare[:3])}" if bare else ""))
    widest = 0.0
    for net, straps in m9.items():
        centres = sorted({(strap[0] + strap[1]) / 2 for strap in straps})
        edges = [design["die"][0]] + centres + [design["die"][2]]
        gaps = [edges[index + 1] - edges[index] for index in range(len(edges) - 1)]
        gaps[0] *= 2
        gaps[-1] *= 2
        widest = max(widest, max(gaps) / units)
    limit = min(TARGETS["m9_max_pitch_um"], float(settings.get("m9_max_pitch", TARGETS["m9_max_pitch_um"])))
    report.item("M9 pitch", bool(m9) and widest <= limit, f"widest {widest:.1f} um against {limit} um")


def farthest_from(left, right, covers):
    """The largest x distance from a point of [left, right] to the nearest of the covers."""
    def distance(x):
        return min(max(low - x, x - high, 0) for low, high in covers)
    points = [left, right]
    covers = sorted(covers)
    for (_, high), (low, _) in zip(covers, covers[1:]):
        middle = (high + low) / 2
        if left < middle < right:
            points.append(middle)
    return max(distance(x) for x in points)


def check_rails(report, design):
    units = design["units"]
    rails = {}
    straps = {}
    for wire in design["special"]:
        if len(wire["points"]) < 2:
            continue
        (x0, y0), (x1, y1) = wire["points"][0], wire["points"][-1]
        if wire["shape"] == "FOLLOWPIN" and wire["layer"] in ("M1", "M2") and y0 == y1:
            rails.setdefault(wire["net"], []).append((min(x0, x1), max(x0, x1), y0, wire["layer"]))
        elif wire["shape"] == "STRIPE" and wire["layer"] == "M9" and x0 == x1:
            half = wire["width"] / 2
            straps.setdefault(wire["net"], []).append((x0 - half, x0 + half, min(y0, y1), max(y0, y1)))

    # the pitch is the commonest step between neighbouring straps of a net
    steps = {}
    for net_straps in straps.values():
        centres = sorted({round((strap[0] + strap[1]) / 2) for strap in net_straps})
        for step in (after - before for before, after in zip(centres, centres[1:])):
            steps[step] = steps.get(step, 0) + 1
    if not steps or set(rails) != {"VDD", "VSS"}:
        report.item("rails to M9 straps", False, f"rails on {' '.join(sorted(rails)) or 'no net'}, "
                    f"M9 straps on {' '.join(sorted(straps)) or 'no net'}")
        return
    pitch = max(steps, key=steps.get)

    details = []
    far = []
    for net in ("VDD", "VSS"):
        worst = 0.0
        for left, right, y, layer in rails[net]:
            covers = [(strap[0], strap[1]) for strap in straps.get(net, []) if strap[2] <= y <= strap[3]]
            distance = farthest_from(left, right, covers) if covers else float("inf")
            worst = max(worst, distance)
            if distance > pitch:
                far.append(f"{net} {layer} rail at y {y / units:.3f} um, {left / units:.1f}-{right / units:.1f} um, "
                           f"{distance / units:.1f} um from a strap")
        details.append(f"{net} {len(rails[net])} rails, farthest {worst / units:.1f} um")
    report.item("rails to M9 straps", not far,
                f"{'; '.join(details)}; M9 pitch {pitch / units:.3f} um"
                + (f"; {len(far)} rails too far, such as {far[0]}" if far else ""))


def check_scan(report, design, masters, settings):
    components = design["components"]
    nets = design["nets"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items()
             if re.match(r"^(DFF|ASYNC_DFF|DHL|DLL)", component["master"])]
    report.item("scan flops", bool(flops) and not plain,
                f"{len(flops)} SDFH, {len(plain)} registers without scan" + (f" such as {plain[0]}" if plain else ""))

    # connectivity
    net_of = {}
    for net_name, net in nets.items():
        for inst, pin in net["terminals"]:
            net_of[(inst, pin)] = net_name

    def direction(inst, pin):
        if inst == "PIN":
            port = design["pins"].get(pin)
            return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
        master = masters.get(components[inst]["master"], {})
        return master.get("pins", {}).get(pin, "INPUT")

    def loads(net_name):
        """Input pins reached from a net through buffers and inverters."""
        found = []
        stack = [net_name]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen or name not in nets:
                continue
            seen.add(name)
            for inst, pin in nets[name]["terminals"]:
                if direction(inst, pin) != "INPUT":
                    continue
                master_name = components[inst]["master"] if inst != "PIN" else ""
                gate = SCAN_OUT_GATE.match(master_name) and pin == "A"
                if inst != "PIN" and (PASS_THROUGH.match(master_name) or gate):
                    for other_pin, other_direction in masters[components[inst]["master"]]["pins"].items():
                        if other_direction == "OUTPUT" and (inst, other_pin) in net_of:
                            stack.append(net_of[(inst, other_pin)])
                else:
                    found.append((inst, pin))
        return found

    # chains from scan_in[i] to scan_out[i]
    chains = []
    in_chain = {}
    faults = []
    count = int(settings.get("scan_chains", TARGETS["scan_chains"]))
    for chain in range(count):
        start = f"{settings.get('scan_in_port', 'scan_in')}[{chain}]"
        end = f"{settings.get('scan_out_port', 'scan_out')}[{chain}]"
        net_name = net_of.get(("PIN", start))
        order = []
        while net_name is not None:
            nexts = [(inst, pin) for inst, pin in loads(net_name) if (inst, pin) == ("PIN", end) or (inst in flops and pin == "SI")]
            if len(nexts) != 1:
                faults.append(f"chain {chain} branches or stops after {len(order)} flops")
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                break
            if inst in in_chain:
                faults.append(f"{inst} in chains {in_chain[inst]} and {chain}")
                break
            in_chain[inst] = chain
            order.append(inst)
            net_name = net_of.get((inst, "QN"))
        chains.append(order)
    lengths = [len(order) for order in chains]
    outside = len(flops) - len(in_chain)
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1) if lengths else 1.0
    ok = not faults and outside == 0 and count == TARGETS["scan_chains"] and spread <= TARGETS["chain_spread"]
    report.item("scan chains", ok, f"{count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                f"{outside} flops outside" + (f"; {faults[0]}" if faults else ""))

    # no chain ends on the first stage of a synchronizer
    firsts = set()
    for port in settings.get("async_inputs", []):
        for inst, pin in loads(net_of.get(("PIN", port), "")):
            if inst in flops and pin == "D":
                firsts.add(inst)
    ends = [order[-1] for order in chains if order and order[-1] in firsts]
    report.item("chain ends", bool(firsts) and not ends,
                f"{len(firsts)} synchronizer first stages, {len(ends)} at a chain end")

    # test enables on the scan enable
    enable = settings.get("scan_enable", "scan_en")
    enable_net = net_of.get(("PIN", enable))
    reached = set(loads(enable_net)) if enable_net else set()
    gates = [name for name, component in components.items() if component["master"].startswith("ICG")]
    missing = [name for name in gates if (name, "SE") not in reached] + [name for name in flops if (name, "SE") not in reached]
    report.item("test enables", bool(gates) and not missing,
                f"{len(gates)} clock gates and {len(flops)} flops" + (f", {len(missing)} not on {enable}, such as {missing[0]}" if missing else ""))
    fanout = len(nets.get(enable_net, {"terminals": []})["terminals"]) - 1 if enable_net else 0
    limit = int(settings.get("max_fanout", 32))
    report.item("scan enable tree", 0 < fanout <= limit, f"{enable} port drives {fanout} pins, at most {limit}")


# perturbations that each check must catch

def perturb(kind, floorplan, placed, masters):
    macros = sorted(macros_of(placed, masters).items())
    if kind == "orientation":
        for design in (floorplan, placed):
            design["components"][macros[0][0]]["orient"] = "N"
    elif kind == "pin-side":
        for design in (floorplan, placed):
            pin = design["pins"]["s_axis_tvalid"]
            pin["x"] = design["die"][2]
    elif kind == "strap":
        placed["special"].append({"net": "VDD", "layer": "M7", "width": 1000, "shape": "STRIPE",
                                  "points": [(50000, 2000), (50000, 80000)]})
    elif kind == "utilization":
        for row in floorplan["rows"]:
            row["count"] = row["count"] * 6 // 5
    elif kind == "keep-out":
        box = box_of(macros[0][1], masters, placed["units"])
        cell = next(name for name, component in placed["components"].items() if component["master"].startswith("SDFH"))
        placed["components"][cell]["x"], placed["components"][cell]["y"] = int(box[2]), int(box[1]) + 1000
    elif kind == "chain":
        for net in placed["nets"].values():
            terminals = [terminal for terminal in net["terminals"] if terminal[1] != "SI"]
            if len(terminals) != len(net["terminals"]):
                net["terminals"] = terminals
                break
    elif kind == "outline":
        for design in (floorplan, placed):
            die = design["die"]
            design["die"] = (die[0], die[1], die[2] + 1, die[3])
    elif kind == "missing-strap":
        straps = [wire for wire in placed["special"] if wire["layer"] == "M9" and wire["shape"] == "STRIPE"
                  and wire["net"] == "VDD" and len(wire["points"]) > 1]
        placed["special"].remove(min(straps, key=lambda wire: wire["points"][0][0]))
    elif kind == "layer":
        next(pin for pin in placed["pins"].values() if pin["use"] == "SIGNAL")["layers"] = ["M8"]
    else:
        raise SystemExit(f"unknown perturbation {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF saved after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF saved after placement")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--limits", default="signoff/huntsman_wfr.limits.toml")
    parser.add_argument("--perturb", help="break a copy in memory: orientation, pin-side, strap, utilization, "
                        "keep-out, chain, layer, outline or missing-strap")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, "fakeram_256x128.lef"))
    for path in lefs + [args.floorplan, args.placed, args.settings, args.limits]:
        if not os.path.isfile(path):
            print(f"FAIL  input                  {path} is missing")
            return 1

    masters = read_lef(lefs)
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    unknown = {component["master"] for design in (floorplan, placed)
               for component in design["components"].values()} - set(masters)
    if unknown:
        print(f"FAIL  input                  masters without a view: {' '.join(sorted(unknown)[:5])}")
        return 1
    if args.perturb:
        perturb(args.perturb, floorplan, placed, masters)
        print(f"note  perturbed              {args.perturb}")

    report = Report()
    settings_ok = float(settings.get("target_utilization", 0)) == TARGETS["utilization_pct"] \
        and float(settings.get("aspect_ratio", 0)) == TARGETS["aspect_ratio"] \
        and int(settings.get("scan_chains", 0)) == TARGETS["scan_chains"] \
        and settings.get("macro_order") == TARGETS["macro_order"]
    report.item("floorplan settings", settings_ok,
                f"utilization {settings.get('target_utilization')}%, aspect {settings.get('aspect_ratio')}, "
                f"{settings.get('scan_chains')} chains")
    check_outline(report, floorplan, masters, settings, limits, "floorplan")
    check_outline(report, placed, masters, settings, limits, "placed")
    check_macros(report, placed, masters, settings)
    check_pins(report, placed, masters)
    check_layers(report, placed, settings, limits)
    check_grid(report, placed, masters, settings)
    check_rails(report, placed)
    check_scan(report, placed, masters, settings)
    print(f"{report.faults} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
