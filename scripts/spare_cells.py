#!/usr/bin/env python3
"""Lists the spare cell groups of a DEF and holds them to what a metal-only ECO needs."""

import argparse
import math
import os
import re
import sys

NAME = "spare_cells"
# spare cells are named spare_<group>_<kind><n>
SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z]+)(\d+)$")
KINDS = {
    "nand": re.compile(r"^NAND2"),
    "nor": re.compile(r"^NOR2"),
    "inv": re.compile(r"^INV"),
    "buf": re.compile(r"^BUF"),
    "ao": re.compile(r"^AO22x"),
    "mux": re.compile(r"^MUX2"),
    "flop": re.compile(r"^(SDFH|SDFL|DFF)"),
    "tie": re.compile(r"^TIE(LO|HI)"),
}
# kinds that may stand in for each other, and how many a group needs
NEEDED = [(("nand",), 2), (("nor",), 2), (("inv",), 2), (("buf",), 1), (("ao", "mux"), 1),
          (("flop",), 1), (("tie",), 1)]
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
TIE = KINDS["tie"]
# The kit's flops give no direction for their pins, so outputs are also known by name.
OUTPUTS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
# a flop's clock, scan enable and scan input are live and need only a net
LIVE_INPUTS = {"CLK", "SE", "SI"}
ROTATED = {"E", "W", "FE", "FW"}


class Fault(Exception):
    pass


def read_lef(paths):
    """Masters as {name: {"size": (w, h), "inputs": [pin, ...]}} in microns."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fault(f"missing LEF {path}")
        master = pin = None
        pins = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins = {}
                    masters[master] = {"size": None, "inputs": []}
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] in ("DIRECTION", "USE") and pin is not None:
                    pins[pin][words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        masters[master]["inputs"] = [
                            name for name, view in pins.items()
                            if view["use"] not in ("POWER", "GROUND")
                            and (view["direction"] == "INPUT"
                                 or (view["direction"] is None and name not in OUTPUTS))]
                        master = None
    return masters


def statements(lines, first):
    """Statements of one DEF section as token lists, up to its END line."""
    tokens = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", first]:
            if tokens:
                raise Fault(f"unterminated statement in {first}: {' '.join(tokens[:4])}")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise Fault(f"no END {first}")


def read_def(path):
    """Units, components {name: (master, status, x, y, orient)} and net terminals."""
    if not os.path.isfile(path):
        raise Fault(f"missing DEF {path}")
    units = None
    components = {}
    nets = {}
    declared = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS" and len(words) == 3:
                declared["COMPONENTS"] = int(words[1])
                for tokens in statements(lines, "COMPONENTS"):
                    components.update([component(tokens)])
            elif words[0] == "NETS" and len(words) == 3:
                declared["NETS"] = int(words[1])
                for name, terminals in net_terminals(lines):
                    nets[name] = terminals
    if units is None:
        raise Fault(f"no UNITS in {path}")
    for section, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in declared:
            raise Fault(f"no {section} in {path}")
        if declared[section] != found:
            raise Fault(f"{section} declares {declared[section]} and holds {found}")
    return units, components, nets


def component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Fault(f"unparsed component: {' '.join(tokens[:6])}")
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise Fault(f"unparsed placement of {tokens[1]}")
            status, x, y, orient = word, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return tokens[1], (tokens[2], status, x, y, orient)


def net_terminals(lines):
    """(net, [(instance, pin), ...]) of the NETS section. Routing after the first + is skipped."""
    name = None
    terminals = []
    routing = False
    for line in lines:
        words = line.split()
        if words[:2] == ["END", "NETS"]:
            if name is not None:
                raise Fault(f"unterminated net {name}")
            return
        if routing and ";" not in words:
            continue
        for word in words:
            if word == ";":
                if name is None:
                    raise Fault("empty net statement")
                yield name, terminals
                name, terminals, routing = None, [], False
            elif routing:
                continue
            elif name is None:
                if word != "-":
                    raise Fault(f"unparsed net statement at {word}")
                name = ""
            elif name == "":
                name = word
                pending = []
            elif word == "+":
                routing = True
            else:
                pending.append(word)
                if word == ")":
                    if len(pending) != 4 or pending[0] != "(":
                        raise Fault(f"unparsed terminal of net {name}: {' '.join(pending)}")
                    terminals.append((pending[1], pending[2]))
                    pending = []
    raise Fault("no END NETS")


def centre(masters, units, name, placed):
    master, status, x, y, orient = placed
    if status == "UNPLACED":
        raise Fault(f"{name} is not placed")
    if master not in masters or masters[master]["size"] is None:
        raise Fault(f"no LEF view of {master}")
    width, height = masters[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def check(def_path, lefs, least_groups, reach, in_use=()):
    """Listing lines, faults and the figure of the verdict."""
    masters = read_lef(lefs)
    units, components, nets = read_def(def_path)
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    # groups
    groups = {}
    faults = []
    for name, placed in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise Fault(f"unparsed spare cell name {name}")
        group, kind = match.group(1), match.group(2)
        master = placed[0]
        if kind not in KINDS:
            faults.append(f"{name}: no kind {kind}")
        elif not KINDS[kind].match(master):
            faults.append(f"{name} is a {master}, not a {kind}")
        groups.setdefault(group, []).append((name, kind, master, centre(masters, units, name, placed)))

    lines = [f"{'group':8} {'x um':>7} {'y um':>7} {'spread':>7}  cells"]
    spent = set()
    unknown = sorted(set(in_use) - set(components))
    if unknown:
        raise Fault(f"cells named in use are not in the layout: {', '.join(unknown)}")
    positions = {}
    area = 0.0
    used = {}
    for group in sorted(groups):
        cells = groups[group]
        x = sum(cell[3][0] for cell in cells) / len(cells)
        y = sum(cell[3][1] for cell in cells) / len(cells)
        positions[group] = (x, y)
        spread = max(math.hypot(cell[3][0] - x, cell[3][1] - y) for cell in cells)
        counts = {}
        taken = {}
        for name, kind, master, _ in cells:
            if name in in_use:
                taken[kind] = taken.get(kind, 0) + 1
            else:
                counts[kind] = counts.get(kind, 0) + 1
            used[master] = used.get(master, 0) + 1
            area += masters[master]["size"][0] * masters[master]["size"][1]
        listed = ", ".join(f"{kind} {counts[kind]}" for kind in KINDS if kind in counts)
        if taken:
            listed += "; in use by an ECO: " + ", ".join(f"{kind} {taken[kind]}" for kind in KINDS if kind in taken)
        lines.append(f"{group:8} {x:7.1f} {y:7.1f} {spread:7.1f}  {listed}")
        # A group whose only shortfall is a cell that an ECO took is listed
        # as spent, and does not count towards the least number of groups.
        for kinds, count in NEEDED:
            held = sum(counts.get(kind, 0) for kind in kinds)
            if held < count:
                if held + sum(taken.get(kind, 0) for kind in kinds) >= count:
                    spent.add(group)
                else:
                    faults.append(f"group {group} holds {held} {' or '.join(kinds)}, needs {count}")

    # Every spare of a kind is the same cell in all groups, so that a spare
    # which repair resized or swapped to another threshold voltage is found.
    by_kind = {}
    for cells in groups.values():
        for name, kind, master, _ in cells:
            by_kind.setdefault(kind, {}).setdefault(master, []).append(name)
    for kind, kind_masters in sorted(by_kind.items()):
        if len(kind_masters) > 1:
            common = max(kind_masters, key=lambda master: len(kind_masters[master]))
            for master, names in sorted(kind_masters.items()):
                if master != common:
                    faults.append(f"{', '.join(sorted(names))}: {master}, where the other {kind} spares are {common}")

    # tied inputs
    for group, cells in sorted(groups.items()):
        for name, kind, master, _ in cells:
            if name in in_use:
                continue
            for pin in masters[master]["inputs"]:
                net = net_of.get((name, pin))
                if net is None:
                    faults.append(f"input {name}/{pin} is not connected")
                elif kind == "flop" and pin in LIVE_INPUTS:
                    continue
                elif not any(TIE.match(components.get(inst, ("",))[0]) for inst, _ in nets[net]):
                    faults.append(f"input {name}/{pin} is on {net}, which no tie cell drives")

    # registers
    registers = [(name, centre(masters, units, name, placed)) for name, placed in components.items()
                 if REGISTER.match(placed[0]) and not name.startswith("spare_")]
    if not registers:
        raise Fault(f"no registers in {def_path}")
    farthest = (0.0, None, None)
    if positions:
        for name, (x, y) in registers:
            distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in positions.items())
            if distance > farthest[0]:
                farthest = (distance, name, group)
    distance, register, group = farthest

    lines.append(f"{len(groups)} groups, {sum(used.values())} cells, {area:.1f} um2: "
                 + ", ".join(f"{count} {master}" for master, count in sorted(used.items())))
    if register:
        x, y = dict(registers)[register]
        lines.append(f"{len(registers)} registers, the farthest {distance:.1f} um from a group: "
                     f"{register} at {x:.1f} {y:.1f}, nearest {group}")
    complete = len(groups) - len(spent)
    if spent:
        lines.append(f"{len(spent)} groups spent by an ECO: {', '.join(sorted(spent))}")
    if complete < least_groups:
        faults.insert(0, f"{complete} complete groups, fewer than {least_groups}")
    if not positions or distance > reach:
        faults.append(f"register {register} lies {distance:.1f} um from the nearest group, over {reach:g} um"
                      if positions else "no group to measure registers by")
    figure = f"{len(groups)} groups, {len(registers)} registers within {distance:.1f} um of a group (limit {reach:g} um)"
    if in_use:
        figure += f", {len(in_use)} spare cells in use, {complete} groups complete"
    return lines, faults, figure


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_lefs = [os.path.join(flow_home, "platforms", "asap7", "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
                for flavor in ("R", "L", "SL")]
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--lef", action="append", help="cell LEF, repeated; the kit's three flavours by default")
    parser.add_argument("--groups", type=int, default=20, help="least number of groups")
    parser.add_argument("--reach", type=float, default=40.0, help="largest distance of a register from a group, um")
    parser.add_argument("--work", help="folder for the listing and the verdict")
    parser.add_argument("--in-use", action="append", default=[],
                        help="spare cell that an ECO took into the function, repeated")
    args = parser.parse_args()

    try:
        lines, faults, figure = check(args.def_file, args.lef or kit_lefs, args.groups, args.reach, args.in_use)
    except Fault as error:
        lines, faults, figure = [], [str(error)], "not run"
    except Exception as error:
        lines, faults, figure = [], [f"{type(error).__name__}: {error}"], "not run"
    verdict = f"{NAME}: FAIL {faults[0]}" if faults else f"{NAME}: PASS {figure}"
    for line in lines:
        print(line)
    for fault in faults[:10]:
        print(fault)
    if len(faults) > 10:
        print(f"and {len(faults) - 10} more faults")
    print(verdict)
    if args.work:
        os.makedirs(args.work, exist_ok=True)
        with open(os.path.join(args.work, "groups.txt"), "w") as out:
            out.write("\n".join(lines + faults) + "\n")
        with open(os.path.join(args.work, "figures.txt"), "w") as out:
            out.write(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
