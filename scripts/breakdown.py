#!/usr/bin/env python3
"""Area and power of a routed layout by unit and by kind.

Joins the instance list of flow/huntsman_wfr/breakdown.tcl with the sign-off's
power per instance (power/instances.tsv) and prints reST tables, next to the
sign-off's figures in report.json.

Every instance must be on both sides, with the same master, except fill, decap
and taps, which have no power and may be missing from the power table. The
sign-off's power_mw is the table's total plus power.macro_mw for each macro
(signoff/huntsman_wfr.limits.toml), which the table leaves out; they must agree
within 0.5%, and so must our groups and power kinds with the sign-off's. The
area of standard cells and of macros must match the sign-off's placement
figures where report.json has them.
"""

import argparse
import json
import sys
import tomllib

NAME = "breakdown"
TOLERANCE = 0.005
UNITS = ["intake", "stencil", "transfer", "lanes", "scalar and sequencer", "registers and clocks",
         "output", "memory read path", "macros"]
KINDS = ["registers", "clock gates", "clock tree", "lane multipliers", "other logic", "repair buffers",
         "hold buffers", "port buffers", "spare logic", "spare flops", "taps", "fill/decap", "macros"]
PHYSICAL = {"taps", "fill/decap"}
INSTANCE_HEADER = ["instance", "master", "area_um2", "unit", "kind", "x_um", "y_um"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_KINDS = ["internal", "switching", "leakage"]

# The sign-off's groups, found from sums of instances.tsv: macro is the macros
# with their power.macro_mw, sequential the flops alone, clock every cell with
# an output on a clock net (the 542 clock buffers and 7 clock gates, 5.669 mW),
# and combinational the rest, repair, hold and port buffers and ties included.
# Spare flops are flops to the sign-off, and the rest of a spare group logic.
GROUPS = {
    "clock network": ("clock_power_mw", {"clock gates", "clock tree"}),
    "registers": ("sequential_power_mw", {"registers", "spare flops"}),
    "combinational": ("combinational_power_mw",
                      set(KINDS) - {"clock gates", "clock tree", "registers", "spare flops", "macros"}),
    "macros": ("macro_power_mw", {"macros"}),
}


class Fault(Exception):
    pass


def read_table(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise Fault(f"{path}: the first line is not the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Fault(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
        yield number, fields


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{path} line {line}: '{text}' is not a number")


def read_instances(path):
    instances = {}
    for line, (name, master, area, unit, kind, x, y) in read_table(path, INSTANCE_HEADER):
        if unit not in UNITS or kind not in KINDS:
            raise Fault(f"{path} line {line}: unit '{unit}' or kind '{kind}' is unknown")
        if name in instances:
            raise Fault(f"{path} line {line}: {name} is listed twice")
        number(path, line, x)
        number(path, line, y)
        instances[name] = (master, number(path, line, area), unit, kind)
    return instances


def read_power(path):
    power = {}
    for line, (name, cell, *values) in read_table(path, POWER_HEADER):
        internal, switching, leakage, total = (number(path, line, value) for value in values)
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Fault(f"{path} line {line}: total_w is not the sum of the other three")
        if name in power:
            raise Fault(f"{path} line {line}: {name} is listed twice")
        power[name] = (cell, [internal * 1e3, switching * 1e3, leakage * 1e3])
    return power


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except (KeyError, TypeError):
        return None


def table(header, rows):
    """A reST simple table; the first column left, the others right."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def off(ours, theirs):
    return abs(ours - theirs) > TOLERANCE * abs(theirs) + 1e-9


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="instance list of breakdown.tcl")
    parser.add_argument("--power", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--limits", required=True, help="the sign-off configuration with [power] macro_mw")
    parser.add_argument("--rst", help="write the tables here too")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    power = read_power(args.power)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read the report or the limits: {error}")

    # join
    for name, (cell, _) in power.items():
        if name not in instances:
            raise Fault(f"{name} of the power table is not in the instance list")
        if instances[name][0] != cell:
            raise Fault(f"{name} is {instances[name][0]} in the instance list and {cell} in the power table")
    for name, (master, _, _, kind) in instances.items():
        if name not in power and kind not in PHYSICAL:
            raise Fault(f"{name} ({kind}) of the instance list is not in the power table")
        if name in power and kind in PHYSICAL and sum(power[name][1]) != 0:
            raise Fault(f"{name} ({kind}) has power in the power table")

    # sums, power in mW; each macro adds its power.macro_mw to the macros
    area = {(unit, kind): 0.0 for unit in UNITS for kind in KINDS}
    count = {kind: 0 for kind in KINDS}
    by_kind = {kind: [0.0, 0.0, 0.0] for kind in KINDS}
    by_unit = {(unit, kind): 0.0 for unit in UNITS for kind in KINDS}
    added = 0.0
    for name, (master, cell_area, unit, kind) in instances.items():
        area[unit, kind] += cell_area
        count[kind] += 1
        if kind == "macros":
            added += macro_mw.get(master, 0.0)
            by_unit[unit, kind] += macro_mw.get(master, 0.0)
        if name in power:
            for i, value in enumerate(power[name][1]):
                by_kind[kind][i] += value
            by_unit[unit, kind] += sum(power[name][1])
    table_mw = sum(sum(values) for values in by_kind.values())

    signoff = {}
    for name in ["power_mw"] + [f"{kind}_power_mw" for kind in POWER_KINDS] + [key for key, _ in GROUPS.values()]:
        signoff[name] = figure(report, "power", name)
        if signoff[name] is None:
            raise Fault(f"{args.report} has no power figure {name}")
    if off(table_mw + added, signoff["power_mw"]):
        raise Fault(f"the power table's {table_mw:.3f} mW and {added:.3f} mW of power.macro_mw "
                    f"differ from the sign-off's {signoff['power_mw']:.3f} mW by more than 0.5%")

    out = [f"Area and power by unit and kind: instances {args.instances}, power {args.power}, "
           f"figures {args.report}.", ""]

    # (a) area by kind
    standard = [kind for kind in KINDS if kind not in PHYSICAL | {"macros"}]
    cells = sum(area[unit, kind] for unit in UNITS for kind in standard)
    rows = []
    for kind in KINDS:
        kind_area = sum(area[unit, kind] for unit in UNITS)
        share = f"{100 * kind_area / cells:.1f}" if kind in standard else ""
        rows.append([kind, f"{count[kind]:,}", f"{kind_area:,.1f}", share])
    rows.append(["standard cells", f"{sum(count[kind] for kind in standard):,}", f"{cells:,.1f}", "100.0"])
    rows.append(["all", f"{len(instances):,}", f"{sum(area.values()):,.1f}", ""])
    out += ["Area by kind", "", table(["kind", "cells", "um2", "% of standard cells"], rows), "",
            "Standard cells are all but macros, taps and fill.", ""]

    checks = [("standard cells, um2", "{:,.1f}", cells, figure(report, "placement", "cell_area_um2")),
              ("macros, um2", "{:,.1f}", sum(area[unit, "macros"] for unit in UNITS),
               figure(report, "placement", "macro_area_um2")),
              ("standard cells, count", "{:,.0f}", sum(count[kind] for kind in standard),
               figure(report, "placement", "placed_cells"))]
    rows = []
    for what, form, ours, theirs in checks:
        if theirs is not None and off(ours, theirs):
            raise Fault(f"{what}: {form.format(ours)} here, {form.format(theirs)} in the sign-off's placement figures")
        rows.append([what, form.format(ours), "not reported" if theirs is None else form.format(theirs)])
    out += [table(["area", "here", "sign-off"], rows), ""]

    # (b) area by unit and kind
    rows = [[unit] + [f"{area[unit, kind]:,.0f}" for kind in KINDS] + [f"{sum(area[unit, k] for k in KINDS):,.0f}"]
            for unit in UNITS]
    rows.append(["all"] + [f"{sum(area[u, kind] for u in UNITS):,.0f}" for kind in KINDS] + [f"{sum(area.values()):,.0f}"])
    out += ["Area by unit and kind, um2", "", table(["unit"] + KINDS + ["all"], rows), "",
            "Cells with hierarchical names take their unit by name, the others by the votes of their neighbours "
            "(flow/common.tcl); ties, taps and fill take that of the nearest cell to their left in the row, "
            "or to their right at the start of a row.", ""]

    # (c) power by group
    rows = []
    for group, (key, kinds) in GROUPS.items():
        ours = sum(sum(by_kind[kind]) for kind in kinds) + (added if "macros" in kinds else 0.0)
        if off(ours, signoff[key]):
            raise Fault(f"{group}: {ours:.3f} mW here, {signoff[key]:.3f} mW as the sign-off's {key}")
        rows.append([group, f"{ours:.3f}", key, f"{signoff[key]:.3f}"])
    rows.append(["all", f"{table_mw + added:.3f}", "power_mw", f"{signoff['power_mw']:.3f}"])
    out += ["Power by group, mW", "", table(["group", "here", "sign-off figure", "sign-off"], rows), "",
            f"Clock network is clock gates and clock tree; combinational is all other cells but registers and macros. "
            f"Macros are {sum(by_kind['macros']):.3f} mW of Liberty power and {added:.3f} mW of "
            f"power.macro_mw, which the power table leaves out.", ""]

    # (d) power by kind: internal, switching, leakage
    rows = [[kind] + [f"{value:.3f}" for value in by_kind[kind]] + [f"{sum(by_kind[kind]):.3f}"] for kind in KINDS]
    sums = [sum(by_kind[kind][i] for kind in KINDS) for i in range(3)]
    rows.append(["all"] + [f"{value:.3f}" for value in sums] + [f"{table_mw:.3f}"])
    theirs = [signoff[f"{kind}_power_mw"] for kind in POWER_KINDS]
    rows.append(["sign-off"] + [f"{value:.3f}" for value in theirs] + [f"{sum(theirs):.3f}"])
    for kind, ours, value in zip(POWER_KINDS, sums, theirs):
        if off(ours, value):
            raise Fault(f"{kind} power: {ours:.3f} mW here, {value:.3f} mW in the sign-off's figures")
    out += ["Power by kind, mW", "", table(["kind"] + POWER_KINDS + ["all"], rows), "",
            "Without power.macro_mw, which the sign-off does not split.", ""]

    # (e) power by unit and kind
    rows = [[unit] + [f"{by_unit[unit, kind]:.3f}" for kind in KINDS] + [f"{sum(by_unit[unit, k] for k in KINDS):.3f}"]
            for unit in UNITS]
    rows.append(["all"] + [f"{sum(by_unit[u, kind] for u in UNITS):.3f}" for kind in KINDS]
                + [f"{sum(by_unit.values()):.3f}"])
    out += ["Power by unit and kind, mW", "", table(["unit"] + KINDS + ["all"], rows), "",
            "Macros with power.macro_mw.", ""]

    text = "\n".join(out)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text + "\n")
    print(text)
    print(f"{NAME}: PASS {len(instances):,} instances, {len(power):,} with power, "
          f"{table_mw + added:.3f} mW against the sign-off's {signoff['power_mw']:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"{NAME}: FAIL {fault}")
        sys.exit(1)
