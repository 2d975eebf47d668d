#!/usr/bin/env python3
"""Where the repair and hold buffers of a netlist lead, what drives them, and joined inputs.

Reads a flat Verilog netlist of the layout. Each buffer that hold repair
added (named hold<N>) is followed forward through buffers to the pins that
end its chain, counted by kind: a scan input (SI), a scan enable (SE), a
register's D, a macro pin, or any other pin. Each buffer that repair added (rebuffer, load_slew,
fanout, split, wire) is followed back through such buffers to the first
other driver, and the drivers are counted by their cell, or by the port.
Last, the cells with two or more inputs on one net are counted by cell,
spare cells, whose inputs are all tied, left out.
"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|fanout|split|wire)\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=12, help="driver cells to list")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for cell, name, pins in CELL.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, nets in connections.items():
            # a bus pin of a macro takes a concatenation of nets
            for net in nets.strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUTS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    if not cells:
        sys.exit("buffer_ends: no cells read")

    def is_buffer(name):
        return name in cells and re.match(r"^(BUF|HB)", cells[name][0])

    ends = collections.Counter()
    chains = collections.Counter()
    for name, (cell, connections) in cells.items():
        if not HOLD.match(name):
            continue
        before = ends.copy()
        net = connections.get("Y")
        stack = [net] if net else []
        while stack:
            net = stack.pop()
            for load, pin in loads.get(net, []):
                load_cell = cells[load][0]
                if is_buffer(load) and (HOLD.match(load) or REPAIR.match(load)):
                    stack.append(cells[load][1].get("Y"))
                elif pin == "SI":
                    ends["scan input"] += 1
                elif pin == "SE":
                    ends["scan enable"] += 1
                elif pin == "D" and load_cell.startswith(("SDF", "DFF")):
                    ends["register D"] += 1
                elif load_cell.startswith("fakeram"):
                    ends["macro pin"] += 1
                else:
                    ends["other pin"] += 1
        reached = ends - before
        chains[max(reached, key=reached.get) if reached else "an output port"] += 1

    drivers = collections.Counter()
    for name, (cell, connections) in cells.items():
        if not REPAIR.match(name):
            continue
        seen = 0
        current = name
        while REPAIR.match(current) and seen < 200:
            net = cells[current][1].get("A")
            current = driver.get(net, f"port {net}")
            seen += 1
            if current.startswith("port ") or current not in cells:
                break
        if current in cells:
            drivers[re.sub(r"_ASAP7_75t_\w+$", "", cells[current][0])] += 1
        else:
            drivers["port " + re.sub(r"\[\d+\]$", "", current[5:])] += 1

    joined = collections.Counter()
    for name, (cell, connections) in cells.items():
        if name.startswith("spare_"):
            continue
        inputs = [net for pin, net in connections.items() if pin not in OUTPUTS and not net.startswith("{")]
        if len(inputs) != len(set(inputs)):
            joined[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1

    hold = sum(1 for name in cells if HOLD.match(name))
    repair = sum(1 for name in cells if REPAIR.match(name))
    print(f"hold buffers {hold}; the pins their chains end on: "
          + ", ".join(f"{kind} {count}" for kind, count in ends.most_common())
          + "; buffers by the kind of most of their ends: "
          + ", ".join(f"{kind} {count}" for kind, count in chains.most_common()))
    print(f"repair buffers {repair}; the first driver before them: "
          + ", ".join(f"{kind} {count}" for kind, count in drivers.most_common(args.top)))
    print(f"cells with joined inputs {sum(joined.values())}: "
          + ", ".join(f"{kind} {count}" for kind, count in joined.most_common(args.top)))


if __name__ == "__main__":
    main()
