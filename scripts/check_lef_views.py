#!/usr/bin/env python3
"""The abstract LEF against the routed DEF and the GDS.

Size, pin names, directions, layers and rectangles must be the same in all
three, every signal pin must touch the die's edge, the routing layers below
the supply pins' layer must be obstructed over the whole die, and no
obstruction may cover a supply pin. Coordinates are compared in nanometres.
"""

import argparse
import os
import re
import sys

NAME = "lef_views"
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# GDS layer numbers of the kit's routing layers: drawn, label and pin datatypes
GDS_LAYERS = {"M1": 19, **{f"M{index}": index * 10 for index in range(2, 10)}}
LABEL_DATATYPE = 2
PIN_DATATYPE = 251


def fail(message):
    print(f"{NAME}: {message}", file=sys.stderr)
    print(f"{NAME}: FAIL not run")
    sys.exit(1)


def nanometres(value):
    return int(round(float(value) * 1000))


def read_lef(path):
    """Size, pins {name: {"direction", "use", "shapes": {(layer, box)}}} and obstructions {(layer, box)}."""
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
                section = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(nanometres(value) for value in words[1:5])
                if section == "pin" and pin is not None:
                    pin["shapes"].add((layer, box))
                elif section == "obs":
                    obstructions.add((layer, box))
    if size is None:
        fail(f"no SIZE in {path}")
    return size, pins, obstructions


def transform(box, origin, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orientation]
    points = [turned(x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in points]
    ys = [y + origin[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Die box in nanometres and pins {name: {"direction", "use", "shapes"}} from the PINS section."""
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS "):
                break
        else:
            fail(f"no PINS section in {path}")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None or die is None:
        fail(f"no units or die area in {path}")
    scale = 1000 / units
    for entry in "".join(text).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pin = {"direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "shapes": set()}
        # Each port lists its layers and then its placement.
        for port in re.split(r"\+ PORT", entry):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                continue
            if placed is None:
                fail(f"DEF pin {name} has a shape without a placement")
            origin = (int(placed.group(1)), int(placed.group(2)))
            for layer, *numbers in layers:
                box = transform(tuple(int(value) for value in numbers), origin, placed.group(3))
                pin["shapes"].add((layer, tuple(int(round(value * scale)) for value in box)))
        pins[name] = pin
    die = tuple(int(round(value * scale)) for value in die)
    return die, pins


def read_gds(path):
    """Top cell's boundary and pins {name: {(layer, box)}} from pin shapes and their labels."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    dbu_nm = layout.dbu * 1000
    bbox = top.bbox()
    boundary = tuple(int(round(value * dbu_nm)) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top))
    pins = {}
    for layer, number in GDS_LAYERS.items():
        boxes = []
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                box = shape.bbox()
                boxes.append((box, tuple(int(round(value * dbu_nm)) for value in (box.left, box.bottom, box.right, box.top))))
        label_index = layout.find_layer(number, LABEL_DATATYPE)
        labels = []
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.append((shape.text.string, shape.text.trans.disp))
        for name, point in labels:
            for box, nm_box in boxes:
                if box.contains(point):
                    pins.setdefault(name, set()).add((layer, nm_box))

        # Supply straps carry one label a net, so the other pin shapes of a
        # layer are kept apart and matched to the LEF by position.
        labelled = {shape for shapes in pins.values() for shape in shapes}
        for box, nm_box in boxes:
            if (layer, nm_box) not in labelled:
                pins.setdefault("", set()).add((layer, nm_box))

        # drawn metal under every pin shape
        drawn_index = layout.find_layer(number, 0)
        for box, nm_box in boxes:
            if drawn_index is None:
                continue
            metal = db.Region(top.begin_shapes_rec_touching(drawn_index, box))
            if (db.Region(box) - metal).is_empty():
                pins.setdefault("(drawn)", set()).add((layer, nm_box))
    return boundary, pins


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    edges = []
    if y1 == 0:
        edges.append("south")
    if y2 == height:
        edges.append("north")
    if x1 == 0:
        edges.append("west")
    if x2 == width:
        edges.append("east")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", default=f"build/checks/{NAME}")
    args = parser.parse_args()
    for path in (args.lef, args.def_file, args.gds):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)

    size, lef_pins, obstructions = read_lef(args.lef)
    die, def_pins = read_def(args.def_file)
    try:
        boundary, gds_pins = read_gds(args.gds)
    except ImportError:
        fail("python3 has no klayout module")
    faults = []

    # size
    if die[:2] != (0, 0) or (die[2], die[3]) != size:
        faults.append(f"LEF size {size[0] / 1000} x {size[1] / 1000} um, DEF die {die}")
    if boundary != (0, 0, size[0], size[1]):
        faults.append(f"GDS extent {boundary} differs from the LEF size")

    # names, directions and uses
    if set(lef_pins) != set(def_pins):
        faults.append(f"pins only in the LEF: {sorted(set(lef_pins) - set(def_pins))[:5]}, "
                      f"only in the DEF: {sorted(set(def_pins) - set(lef_pins))[:5]}")
    for name in sorted(set(lef_pins) & set(def_pins)):
        for field in ("direction", "use"):
            if lef_pins[name][field] != def_pins[name][field]:
                faults.append(f"{name}: {field} {lef_pins[name][field]} in the LEF, {def_pins[name][field]} in the DEF")

    # shapes
    supply = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    signals = sorted(name for name in lef_pins if name not in supply)
    supply_shapes = set()
    for name in supply:
        supply_shapes |= lef_pins[name]["shapes"]
    loose = gds_pins.get("", set())
    drawn = gds_pins.get("(drawn)", set())
    for name in sorted(lef_pins):
        shapes = lef_pins[name]["shapes"]
        if not shapes:
            faults.append(f"{name} has no shape in the LEF")
        if name in def_pins and shapes != def_pins[name]["shapes"]:
            faults.append(f"{name}: LEF {sorted(shapes)[:2]} against DEF {sorted(def_pins[name]['shapes'])[:2]}")
        if name in signals:
            if gds_pins.get(name, set()) != shapes:
                faults.append(f"{name}: LEF {sorted(shapes)[:2]} against GDS {sorted(gds_pins.get(name, set()))[:2]}")
            for layer, box in shapes:
                if not edge_of(box, size):
                    faults.append(f"{name} lies off the die's edge on {layer}")
        else:
            unmatched = shapes - gds_pins.get(name, set()) - loose
            if unmatched:
                faults.append(f"{name}: {len(unmatched)} of {len(shapes)} LEF shapes have no GDS pin shape")
        missing_metal = [shape for shape in shapes if shape not in drawn]
        if missing_metal:
            faults.append(f"{name}: {len(missing_metal)} pin shapes lack drawn metal in the GDS")
    extra = sorted(name for name in gds_pins if name not in lef_pins and name not in ("", "(drawn)"))
    if extra:
        faults.append(f"GDS labels without a LEF pin: {extra[:5]}")
    spare = loose - supply_shapes
    if spare:
        faults.append(f"{len(spare)} GDS pin shapes match no LEF pin")

    # obstructions
    supply_layers = sorted({layer for layer, _ in supply_shapes})
    full = (0, 0, size[0], size[1])
    for layer in OBSTRUCTED:
        if (layer, full) not in obstructions:
            faults.append(f"{layer} is not obstructed over the whole die")
    for layer, box in obstructions:
        for pin_layer, pin_box in supply_shapes:
            if layer == pin_layer and box[0] < pin_box[2] and pin_box[0] < box[2] and box[1] < pin_box[3] and pin_box[1] < box[3]:
                faults.append(f"an obstruction on {layer} covers a supply pin")
                break
    obstructed = sorted({layer for layer, _ in obstructions}, key=lambda name: (len(name), name))

    # pin map
    with open(os.path.join(args.work, "pins.txt"), "w") as handle:
        handle.write("pin direction layer edge x_um y_um\n")
        for name in signals:
            for layer, box in sorted(lef_pins[name]["shapes"]):
                edge = ",".join(edge_of(box, size)) or "-"
                handle.write(f"{name} {lef_pins[name]['direction']} {layer} {edge} "
                             f"{(box[0] + box[2]) / 2000:.3f} {(box[1] + box[3]) / 2000:.3f}\n")
        for name in supply:
            for layer, box in sorted(lef_pins[name]["shapes"]):
                handle.write(f"{name} {lef_pins[name]['direction']} {layer} strap "
                             f"{(box[0] + box[2]) / 2000:.3f} {box[1] / 1000:.3f}-{box[3] / 1000:.3f}\n")

    straps = sum(len(lef_pins[name]["shapes"]) for name in supply)
    figures = (f"{size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, {len(signals)} signal pins and "
               f"{len(supply)} supply pins ({straps} shapes on {'+'.join(supply_layers)}), "
               f"obstructions on {'+'.join(obstructed)}")
    verdict = "FAIL" if faults else "PASS"
    outcome = f"{len(faults)} faults, first: {faults[0]}" if faults else "the same in LEF, DEF and GDS"
    summary = f"{NAME}: {verdict} {figures}, {outcome}"
    with open(os.path.join(args.work, "figures.txt"), "w") as handle:
        handle.write(summary + "\n")
        for fault in faults:
            handle.write(fault + "\n")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
