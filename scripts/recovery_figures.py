#!/usr/bin/env python3
"""Area and buffer figures of a layout's recovery, against its targets.

Standard-cell area at the floorplan: every standard cell of the floorplan DEF,
which holds the synthesized netlist with the scan swap, but not taps, fill,
decaps or spare cells; at most 11,500 um2 (--area-limit).

Buffers that repair and hold fixing add: the buffers, delay cells and
inverters of the final DEF that the layout's repair made, known by the names
that repair gives them (rebuffer, load_slew, fanout, split, wire, max_*,
hold); at most 9,000 (--buffer-limit). Clock tree buffers, port buffers (the scan inputs' among
them), synthesis cells, scan output gates and spare cells don't count, and any other name on such a cell
stops the check, so that a new kind of name is never left out unseen.
"""

import argparse
import os
import re
import sys

NAME = "recovery_figures"
AREA_LIMIT = 11500.0
BUFFER_LIMIT = 9000
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
REPAIR = re.compile(r"^(rebuffer|load_slew|fanout|split|wire|max_[a-z]+)\d+$")
HOLD = re.compile(r"^hold\d+$")
# buffers and inverters that repair did not add
OTHER = re.compile(r"^(_\d+_|remap\d+|clkbuf_\S+|clkload\d+|cts_\S+|input\d+|output\d+|scan_in_buffer_\d+|spare_\S+)$")


class Fault(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fault(f"missing LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    sizes[macro] = None
                    macro = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def components(path):
    """(name, master) of every component of a DEF."""
    if not os.path.isfile(path):
        raise Fault(f"missing DEF {path}")
    found = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise Fault(f"{path}: unparsed component line: {line.strip()}")
                found.append((words[1].replace("\\", ""), words[2]))
    if declared is None:
        raise Fault(f"{path}: no COMPONENTS section")
    if declared != len(found):
        raise Fault(f"{path}: COMPONENTS declares {declared} and holds {len(found)}")
    return found


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    kit_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    kit_lefs.append(os.path.join(lef_dir, "fakeram_256x128.lef"))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="floorplan DEF")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF, repeated; the kit's by default")
    parser.add_argument("--figures", help="write the figures here too")
    parser.add_argument("--area-limit", type=float, default=AREA_LIMIT, help="um2 at the floorplan")
    parser.add_argument("--buffer-limit", type=int, default=BUFFER_LIMIT, help="repair and hold buffers")
    args = parser.parse_args()

    lines = []
    misses = []
    try:
        sizes = read_lef_sizes(args.lef or kit_lefs)

        area = 0.0
        cells = 0
        for name, master in components(args.floorplan):
            if master not in sizes:
                raise Fault(f"no LEF view of {master} ({name})")
            if sizes[master] is None or PHYSICAL.match(master) or name.startswith("spare_"):
                continue
            width, height = sizes[master]
            area += width * height
            cells += 1
        lines.append(f"standard-cell area at the floorplan: {area:,.1f} um2 in {cells:,} cells, "
                     f"at most {args.area_limit:,.0f} um2 (taps, fill and spares left out)")
        if area > args.area_limit:
            misses.append(f"standard-cell area {area:,.1f} um2 over {args.area_limit:,.0f} um2")

        repair = hold = 0
        for name, master in components(args.final):
            if not BUFFER_MASTER.match(master):
                continue
            if REPAIR.match(name):
                repair += 1
            elif HOLD.match(name):
                hold += 1
            elif not OTHER.match(name):
                raise Fault(f"buffer {name} ({master}) has a name of no known maker")
        lines.append(f"buffers that repair and hold fixing add: {repair + hold:,} "
                     f"({repair:,} repair, {hold:,} hold), at most {args.buffer_limit:,}")
        if repair + hold > args.buffer_limit:
            misses.append(f"{repair + hold:,} repair and hold buffers, over {args.buffer_limit:,}")
    except Fault as error:
        lines.append(str(error))
        misses = [f"not run: {error}"]
    except (OSError, ValueError) as error:
        lines.append(f"{type(error).__name__}: {error}")
        misses = [f"not run: {type(error).__name__}: {error}"]

    verdict = f"{NAME}: FAIL {misses[0]}" if misses else f"{NAME}: PASS"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.figures:
        os.makedirs(os.path.dirname(os.path.abspath(args.figures)), exist_ok=True)
        with open(args.figures, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
