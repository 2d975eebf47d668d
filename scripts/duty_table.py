#!/usr/bin/env python3
"""Duty of the macros and register groups in the sign-off's workload run.

Reads the activity that the sign-off's power check annotated (one line per
pin: toggles a second and the share of time at 1), its power per instance,
and the instance list of make breakdown (unit and kind of each cell). A
macro's accesses are the cycles with ce_in high; its reads are the cycles
after which its read_pending register is high, and its writes the rest. A
register group is one RTL register of a unit (its bits and the cells that
synthesis named after it). The share of cycles in which a bit takes a new
value is its toggle rate over the clock's edge rate; the group's share is at
least that of its busiest bit. The saving of a gate is the group's internal
power times the share of cycles it could be closed.
"""

import argparse
import re
import sys

NAME = "duty_table"
NUMBER = r"([0-9.]+(?:e[-+]?[0-9]+)?)"
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{' + NUMBER + " " + NUMBER + r"\}$")
SUFFIX = re.compile(r"\$_(S?DFFE?)_\w*$")
INDEX = re.compile(r"\[\d+\]")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
INSTANCE_HEADER = ["instance", "master", "area_um2", "unit", "kind", "x_um", "y_um"]
LOADS = {"DFF": "every edge", "DFFE": "enable", "SDFF": "reset, every edge", "SDFFE": "reset and enable"}


class Fault(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_activity(path):
    pins = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Fault(f"{path}:{number}: an activity line that does not parse")
        pins[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not pins:
        raise Fault(f"{path}: no activity lines")
    return pins


def read_tsv(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise Fault(f"{path}: the first line is not the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Fault(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).rjust(w) if i else str(c).ljust(w)
                               for i, (c, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="the sign-off's activity/activity.tcl")
    parser.add_argument("--power", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--instances", required=True, help="instances.tsv of make breakdown")
    parser.add_argument("--clock", default="clk", help="clock port whose edges count the cycles")
    parser.add_argument("--rows", type=int, default=30, help="register groups listed; the rest are summed")
    parser.add_argument("--rst", help="write the tables here as well")
    args = parser.parse_args()

    pins = read_activity(args.activity)
    power = {row["instance"]: row for row in read_tsv(args.power, POWER_HEADER)}
    instances = read_tsv(args.instances, INSTANCE_HEADER)
    if args.clock not in pins:
        raise Fault(f"no activity for the clock port {args.clock}")
    cycles_per_second = pins[args.clock][0] / 2.0
    if cycles_per_second <= 0:
        raise Fault(f"the clock port {args.clock} does not toggle")

    def watts(instance, field="internal_w"):
        if instance not in power:
            raise Fault(f"no power for {instance}")
        return float(power[instance][field])

    # macros
    macro_rows = []
    macro_total = 0.0
    macro_saving = 0.0
    macros = sorted(row["instance"] for row in instances if row["kind"] == "macros")
    if len(macros) != 10:
        raise Fault(f"{len(macros)} macros, not 10")
    for macro in macros:
        wrapper = macro.rsplit(".", 1)[0]
        try:
            clock_rate = pins[f"{macro}.clk"][0] / 2.0
            access = pins[f"{macro}.ce_in"][1]
            write_pin = pins[f"{macro}.we_in"][1]
        except KeyError as error:
            raise Fault(f"no activity for {error}")
        pending = [name for name in pins if name.startswith(f"{wrapper}.read_pending") and name.endswith(".QN")]
        if len(pending) != 1:
            raise Fault(f"{wrapper}: {len(pending)} read_pending outputs, not 1")
        reads = 1.0 - pins[pending[0]][1]
        internal = watts(macro) * 1e3
        saving = internal * (1.0 - access)
        macro_total += internal
        macro_saving += saving
        macro_rows.append([wrapper, f"{clock_rate / cycles_per_second:.3f}", f"{access:.3f}", f"{reads:.3f}",
                           f"{access - reads:.3f}", f"{write_pin:.3f}", f"{internal:.2f}", f"{saving:.2f}"])
    macro_rows.append(["all", "", "", "", "", "", f"{macro_total:.2f}", f"{macro_saving:.2f}"])

    # register groups
    groups = {}
    flops = 0
    for row in instances:
        if row["kind"] not in ("registers", "spare flops"):
            continue
        name = row["instance"]
        match = SUFFIX.search(name)
        register = INDEX.sub("", SUFFIX.sub("", name))
        load = LOADS[match.group(1)] if match else "other"
        output = [pin for pin in (f"{name}.QN", f"{name}.Q") if pin in pins]
        if len(output) != 1:
            raise Fault(f"{name}: no activity on its output")
        share = pins[output[0]][0] / cycles_per_second
        clock = pins.get(f"{name}.CLK")
        if clock is None:
            raise Fault(f"{name}: no activity on its clock pin")
        edges = clock[0] / 2.0 / cycles_per_second
        key = (row["unit"], register)
        group = groups.setdefault(key, {"bits": 0, "loads": set(), "shares": [], "edges": [], "internal": 0.0})
        group["bits"] += 1
        group["loads"].add(load)
        group["shares"].append(share)
        group["edges"].append(edges)
        group["internal"] += watts(name) * 1e3
        flops += 1

    ordered = sorted(groups.items(), key=lambda item: -item[1]["internal"])
    register_rows = []
    rest = {"groups": 0, "bits": 0, "internal": 0.0, "saving": 0.0}
    total_internal = 0.0
    total_saving = 0.0
    for index, ((unit, register), group) in enumerate(ordered):
        busiest = max(group["shares"])
        mean = sum(group["shares"]) / group["bits"]
        edges = sum(group["edges"]) / group["bits"]
        saving = group["internal"] * max(0.0, 1.0 - busiest)
        total_internal += group["internal"]
        total_saving += saving
        if index < args.rows:
            register_rows.append([unit, register, group["bits"], ", ".join(sorted(group["loads"])),
                                  f"{edges:.3f}", f"{busiest:.3f}", f"{mean:.3f}",
                                  f"{group['internal']:.3f}", f"{saving:.3f}"])
        else:
            rest["groups"] += 1
            rest["bits"] += group["bits"]
            rest["internal"] += group["internal"]
            rest["saving"] += saving
    register_rows.append([f"{rest['groups']} more groups", "", rest["bits"], "", "", "", "",
                          f"{rest['internal']:.3f}", f"{rest['saving']:.3f}"])
    register_rows.append(["all", f"{len(groups)} groups", flops, "", "", "", "",
                          f"{total_internal:.3f}", f"{total_saving:.3f}"])

    # clock gates
    gate_rows = []
    for row in instances:
        if not row["master"].startswith("ICG"):
            continue
        name = row["instance"]
        try:
            enable = pins[f"{name}.ENA"][1]
            edges = pins[f"{name}.GCLK"][0] / 2.0 / cycles_per_second
        except KeyError as error:
            raise Fault(f"no activity for {error}")
        gate_rows.append([name.rsplit(".u_cell", 1)[0], row["master"], f"{enable:.3f}", f"{edges:.3f}",
                          f"{watts(name) * 1e3:.4f}"])
    if not gate_rows:
        raise Fault("no clock gate in the instance list")
    gate_rows.sort()

    text = []
    text.append(f"workload: {cycles_per_second / 1e6:.1f} MHz clock, {len(pins)} pins annotated")
    text.append("")
    text.append("Macros (shares of cycles; internal power in mW; saving if clocked only on access):")
    text.append("")
    text.append(table(["wrapper", "clock edges", "access", "read", "write", "we_in high", "internal mW",
                       "gate saves mW"], macro_rows))
    text.append("")
    text.append("Register groups by internal power (edges: clock edges a cycle; new value: busiest bit and"
                " mean bit; saving if clocked only when the busiest bit changes):")
    text.append("")
    text.append(table(["unit", "register", "bits", "load", "edges", "new value", "mean bit", "internal mW",
                       "gate saves mW"], register_rows))
    text.append("")
    text.append("Clock gates (enable: share of time at 1; edges: gated clock edges a cycle; internal mW):")
    text.append("")
    text.append(table(["gate", "cell", "enable", "edges", "internal mW"], gate_rows))
    output = "\n".join(text)
    print(output)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(output + "\n")
    print(f"{NAME}: PASS {len(macros)} macros, {flops} registers in {len(groups)} groups, {len(gate_rows)} clock gates, "
          f"macros {macro_total:.2f} mW internal ({macro_saving:.2f} mW idle), "
          f"registers {total_internal:.2f} mW internal ({total_saving:.2f} mW idle)")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"{NAME}: FAIL {fault}")
        sys.exit(1)
