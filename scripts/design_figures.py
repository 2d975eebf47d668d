#!/usr/bin/env python3
"""Starting utilization, outline and SLVT share of the layout, against the specification.

Utilization is the area of standard cells, taps and macros over the core box,
which is the bounding box of the rows and the macros; fill and decap cells do
not count. It must lie within one point of 53% in the floorplan. Die and core
must be rectangles whose width over height is within 1% of 1.3. The SLVT share
is the count of SLVT standard cells over all standard cells of the final
layout, leaving out macros, taps, fill and decaps, and must be 25% or less.
"""

import argparse
import glob
import os
import re
import sys

NAME = "design_figures"
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
SLVT_SHARE = 25.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print(f"{NAME}: {message}", file=sys.stderr)
    print(f"{NAME}: FAIL not run")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        with open(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_def(path):
    """Units, die box, row boxes and components (name, master, x, y, orientation)."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        raise ValueError(f"no DIEAREA in {path}")
    die_points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    rows = []
    row_pattern = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
    for site, x, y, count_x, count_y, step_x, step_y in row_pattern.findall(text):
        rows.append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                     int(step_x) / units, int(step_y) / units))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no COMPONENTS in {path}")
    components = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            x, y, orientation = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
        else:
            x = y = None
            orientation = "N"
        components.append((words[1], words[2], x, y, orientation))
    return die_points, rows, components


def site_size(lef_paths, site):
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^SITE\s+" + re.escape(site) + r"\b(.*?)^END\s+" + re.escape(site), text, re.M | re.S)
        if match:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
            return float(size.group(1)), float(size.group(2))
    raise ValueError(f"no site {site} in the LEF files")


def rectangle(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        return None
    return xs[0], ys[0], xs[1], ys[1]


def core_box(rows, components, sizes, blocks, lef_paths):
    boxes = []
    site_cache = {}
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in site_cache:
            site_cache[site] = site_size(lef_paths, site)
        width, height = site_cache[site]
        span_x = (count_x - 1) * step_x + width if count_x > 1 else width
        span_y = (count_y - 1) * step_y + height if count_y > 1 else height
        boxes.append((x, y, x + span_x, y + span_y))
    for _, master, x, y, orientation in components:
        if master in blocks and x is not None:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise ValueError("no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def utilization(def_path, sizes, blocks, lef_paths):
    _, rows, components = read_def(def_path)
    core = core_box(rows, components, sizes, blocks, lef_paths)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for _, master, _, _, _ in components:
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        if FILL.match(master):
            continue
        width, height = sizes[master]
        used += width * height
    return 100.0 * used / core_area, used, core_area


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--final", required=True, help="DEF of the final layout, for outline and SLVT share")
    parser.add_argument("--placed", help="DEF of the placement, for information")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cells and macros")
    parser.add_argument("--figures", help="file for the figures")
    args = parser.parse_args()

    lef_paths = args.lef or (sorted(glob.glob(os.path.join(kit, "asap7_tech_1x_*.lef")))
                             + sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
                             + [os.path.join(kit, "fakeram_256x128.lef")])
    for path in lef_paths + [args.floorplan, args.final] + ([args.placed] if args.placed else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    try:
        sizes, blocks = read_lef_sizes(lef_paths)
        start, start_used, start_core = utilization(args.floorplan, sizes, blocks, lef_paths)
        die_points, rows, components = read_def(args.final)
        core = core_box(rows, components, sizes, blocks, lef_paths)
        placed = utilization(args.placed, sizes, blocks, lef_paths)[0] if args.placed else None
    except (OSError, ValueError, KeyError, AttributeError) as error:
        fail(str(error))

    misses = []
    figures = []

    # starting utilization
    figures.append(f"utilization {start:.1f}%")
    print(f"utilization at the floorplan: {start:.2f}% ({start_used:.0f} um2 of {start_core:.0f} um2), "
          f"target {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} point")
    if placed is not None:
        print(f"utilization after placement: {placed:.2f}% (not judged)")
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {start:.1f}% against {UTILIZATION:.0f}%")

    # outline
    die = rectangle(die_points)
    for label, box in (("die", die), ("core", core)):
        if box is None:
            misses.append(f"{label} is not a rectangle")
            figures.append(f"{label} not a rectangle")
            continue
        width, height = box[2] - box[0], box[3] - box[1]
        aspect = width / height
        figures.append(f"{label} {aspect:.3f}:1")
        print(f"{label}: {width:.3f} x {height:.3f} um, aspect {aspect:.4f}, target {ASPECT} within 1%")
        if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
            misses.append(f"{label} aspect {aspect:.3f} against {ASPECT}")

    # SLVT share
    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    for _, master, _, _, _ in components:
        if master in blocks or PHYSICAL_ONLY.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            others += 1
    cells = sum(counts.values()) + others
    share = 100.0 * counts["SL"] / cells if cells else 0.0
    figures.append(f"SLVT {share:.1f}%")
    print(f"cells: {cells} standard cells without taps and fill, RVT {counts['R']}, LVT {counts['L']}, "
          f"SLVT {counts['SL']}, other {others}")
    print(f"SLVT share: {share:.2f}%, at most {SLVT_SHARE:.0f}%")
    if cells == 0:
        misses.append("no standard cells")
    elif share > SLVT_SHARE:
        misses.append(f"SLVT share {share:.1f}% over {SLVT_SHARE:.0f}%")

    verdict = "FAIL" if misses else "PASS"
    summary = f"{NAME}: {verdict} {', '.join(figures)}"
    for miss in misses:
        print(f"miss: {miss}")
    if args.figures:
        os.makedirs(os.path.dirname(os.path.abspath(args.figures)), exist_ok=True)
        with open(args.figures, "w") as out:
            out.write(summary + "\n" + "".join(miss + "\n" for miss in misses))
    print(summary)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
