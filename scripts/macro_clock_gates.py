#!/usr/bin/env python3
"""Each macro's clock pin is driven by a clock gate whose enable is that macro's ce_in net.

Reads a DEF of the layout. A macro clocked by a buffer or a shared gate, or a
gate whose enable is not the net of the macro's chip enable, is a FAIL, since
every test of the function would still pass while the macro took a clock
edge in every cycle. Repair may put buffers, or pairs of inverters, between
the chip enable and either pin, so both are traced back through them.
"""

import argparse
import re
import sys

NAME = "macro_clock_gates"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Fault(Exception):
    pass


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise Fault(f"{path} has no COMPONENTS or NETS section")
    masters = {}
    for line in components.group(1).splitlines():
        match = COMPONENT.match(line)
        if match:
            masters[match.group(1).replace("\\", "")] = match.group(2)
    pin_net = {}
    for entry in nets.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry[1:].split()[0]
        head = entry.split("+", 1)[0]
        for inst, pin in CONNECTION.findall(head):
            pin_net[(inst.replace("\\", ""), pin)] = name
    return masters, pin_net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--gate", default="ICG", help="start of the clock gate cells' names")
    args = parser.parse_args()

    masters, pin_net = read_def(args.def_file)
    macros = sorted(inst for inst, master in masters.items() if master == args.macro)
    if not macros:
        raise Fault(f"no {args.macro} in {args.def_file}")
    drivers = {}
    for (inst, pin), net in pin_net.items():
        if pin in ("GCLK", "Y", "Q", "QN"):
            drivers.setdefault(net, []).append((inst, pin))
    def source(net):
        inverted = False
        for _ in range(100):
            driving = drivers.get(net, [])
            if len(driving) != 1:
                break
            inst, pin = driving[0]
            master = masters.get(inst, "")
            if pin != "Y" or not master.startswith(("BUF", "HB", "INV")):
                break
            upstream = pin_net.get((inst, "A"))
            if upstream is None:
                break
            if master.startswith("INV"):
                inverted = not inverted
            net = upstream
        return net, inverted

    faults = []
    gates = set()
    for macro in macros:
        clock = pin_net.get((macro, "clk"))
        enable = pin_net.get((macro, "ce_in"))
        if clock is None or enable is None:
            faults.append(f"{macro}: clk or ce_in not connected")
            continue
        driving = drivers.get(clock, [])
        if len(driving) != 1:
            faults.append(f"{macro}: {len(driving)} drivers on its clock net {clock}")
            continue
        gate, pin = driving[0]
        if not masters.get(gate, "").startswith(args.gate) or pin != "GCLK":
            faults.append(f"{macro}: clock driven by {gate} ({masters.get(gate)}), not a clock gate")
            continue
        if gate in gates:
            faults.append(f"{macro}: gate {gate} clocks another macro too")
        gates.add(gate)
        gate_enable = pin_net.get((gate, "ENA"))
        if gate_enable is None or source(gate_enable) != source(enable):
            faults.append(f"{macro}: gate {gate} enabled by {gate_enable} (from {source(gate_enable)[0]}), "
                          f"not by the source of ce_in's net {enable} ({source(enable)[0]})")
    if faults:
        raise Fault(f"{len(faults)} of {len(macros)} macros: " + "; ".join(faults[:5]))
    print(f"{NAME}: PASS {len(macros)} macros, each clocked by a gate of its own whose enable has the source of its ce_in")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"{NAME}: FAIL {fault}")
        sys.exit(1)
