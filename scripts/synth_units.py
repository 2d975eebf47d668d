#!/usr/bin/env python3
"""Cells and cell area of flat synthesized netlists by unit of the design."""

import argparse
import os
import re
import sys

NAME = "synth_units"


class Fault(Exception):
    pass


# unit patterns of the layout flow

def read_unit_patterns(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise Fault(f"can't read {path}: {error.strerror}")
    block = re.search(r"^set unit_patterns \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise Fault(f"{path}: no unit_patterns block")
    patterns = []
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r'\s*(?:"([^"]+)"|(\S+))\s+\{(.+)\}\s*', line)
        if not match:
            raise Fault(f"{path}: unit pattern line not understood: {line.strip()}")
        unit = match.group(1) or match.group(2)
        try:
            patterns.append((unit, re.compile(match.group(3))))
        except re.error as error:
            raise Fault(f"{path}: pattern of {unit}: {error}")
    if not patterns:
        raise Fault(f"{path}: unit_patterns is empty")
    return patterns


def unit_of(name, patterns):
    for unit, pattern in patterns:
        if pattern.search(name):
            return unit
    return None


# cell usage report

def read_cell_report(path):
    """Count and total area of each cell type, and the report's own totals."""
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise Fault(f"can't read {path}: {error.strerror}")
    types = {}
    total = None
    closed = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("==="):
            continue
        if line.strip().startswith("Chip area for module"):
            closed = True
            break
        if fields[1:2] == ["-"]:
            continue
        if len(fields) != 3:
            raise Fault(f"{path}:{number}: line not understood: {line.strip()}")
        try:
            count = int(fields[0])
            area = float(fields[1])
        except ValueError:
            raise Fault(f"{path}:{number}: line not understood: {line.strip()}")
        if fields[2] == "cells":
            total = (count, area)
            continue
        if total is None:
            raise Fault(f"{path}:{number}: cell line ahead of the total: {line.strip()}")
        if fields[2] in types:
            raise Fault(f"{path}:{number}: cell type {fields[2]} listed twice")
        if count <= 0 or area <= 0:
            raise Fault(f"{path}:{number}: cell type {fields[2]} without a count or area")
        types[fields[2]] = (count, area)
    if total is None or not closed:
        raise Fault(f"{path}: cut short (no total or no chip area line)")
    counted = sum(count for count, _ in types.values())
    summed = sum(area for _, area in types.values())
    if counted != total[0]:
        raise Fault(f"{path}: cell types add up to {counted} cells, the report says {total[0]}")
    if abs(summed - total[1]) > 0.0005 * len(types) + 0.001:
        raise Fault(f"{path}: cell types add up to {summed:.3f}, the report says {total[1]:.3f}")
    return types


# flat netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def tokens_of(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Fault(f"{path}:{line}: text not understood: {text[match.start():match.start() + 40]!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise Fault(f"{self.path}: ends before endmodule, in the middle of a statement (cut short)")
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token[1] != expected:
            raise Fault(f"{self.path}: '{expected}' expected, found '{token[1]}' (token {self.index})")
        return token

    def name(self):
        kind, text = self.take()
        if kind not in ("word", "escaped"):
            raise Fault(f"{self.path}: a name expected, found '{text}' (token {self.index})")
        return text

    def number(self):
        _, text = self.take()
        if not text.isdigit():
            raise Fault(f"{self.path}: a number expected, found '{text}' (token {self.index})")
        return int(text)

    def until(self, mark):
        while self.take()[1] != mark:
            pass


def read_range(reader):
    reader.take("[")
    first = reader.number()
    reader.take(":")
    last = reader.number()
    reader.take("]")
    return first, last


def bits_of_range(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def read_expression(reader, vectors):
    """Bits of a connection, most significant first; None for a constant."""
    kind, text = reader.peek()
    if text == "{":
        reader.take()
        bits = []
        while True:
            if reader.peek()[1] == "}":
                reader.take()
                return bits
            bits.extend(read_expression(reader, vectors))
            if reader.peek()[1] == ",":
                reader.take()
    if kind == "number":
        reader.take()
        width = re.match(r"(\d+)'", text)
        return [None] * (int(width.group(1)) if width else 1)
    name = reader.name()
    if reader.peek()[1] == "[":
        reader.take()
        first = reader.number()
        if reader.peek()[1] == ":":
            reader.take()
            last = reader.number()
            reader.take("]")
            return [f"{name}[{bit}]" for bit in bits_of_range(first, last)]
        reader.take("]")
        return [f"{name}[{first}]"]
    if name in vectors:
        return [f"{name}[{bit}]" for bit in bits_of_range(*vectors[name])]
    return [name]


def read_netlist(path):
    """Instances as (name, type, bits of nets in pin order), and the nets joined by assigns."""
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise Fault(f"can't read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Fault(f"{path}: not a text netlist")
    reader = Reader(tokens_of(text, path), path)
    modules = 0
    instances = []
    joins = []
    while reader.peek()[0] is not None:
        reader.take("module")
        modules += 1
        if modules > 1:
            raise Fault(f"{path}: more than one module, the netlist is not flat")
        reader.name()
        reader.until(";")
        vectors = {}
        while True:
            kind, text = reader.take()
            if text == "endmodule":
                break
            if text in DECLARATIONS:
                span = read_range(reader) if reader.peek()[1] == "[" else None
                while True:
                    name = reader.name()
                    if span:
                        vectors[name] = span
                    mark = reader.take()[1]
                    if mark == ";":
                        break
                    if mark != ",":
                        raise Fault(f"{path}: declaration of {name} not understood")
            elif text == "assign":
                left = read_expression(reader, vectors)
                reader.take("=")
                right = read_expression(reader, vectors)
                reader.take(";")
                if len(left) != len(right):
                    raise Fault(f"{path}: assign of {len(right)} bits to {len(left)}")
                joins.extend(zip(left, right))
            elif kind in ("word", "escaped"):
                cell_type = text
                if reader.peek()[1] == "#":
                    reader.take()
                    reader.take("(")
                    depth = 1
                    while depth:
                        mark = reader.take()[1]
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                instance = reader.name()
                reader.take("(")
                bits = []
                while reader.peek()[1] != ")":
                    reader.take(".")
                    reader.name()
                    reader.take("(")
                    if reader.peek()[1] != ")":
                        bits.extend(read_expression(reader, vectors))
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
                instances.append((instance.lstrip("\\"), cell_type, bits))
            else:
                raise Fault(f"{path}: statement not understood at '{text}' (token {reader.index})")
    if modules == 0:
        raise Fault(f"{path}: no module")
    if not instances:
        raise Fault(f"{path}: no cells")
    return instances, joins


# units by name, then by neighbours

def assign_units(instances, joins, patterns, macros, rounds, fanout):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in joins:
        if left is not None and right is not None and root(left) != root(right):
            parent[root(left)] = root(right)

    pins = {}
    for index, (_, _, bits) in enumerate(instances):
        for net in bits:
            if net is not None:
                pins.setdefault(root(net), []).append(index)

    units = [None] * len(instances)
    pending = []
    for index, (name, cell_type, bits) in enumerate(instances):
        if cell_type in macros:
            continue
        units[index] = unit_of(name, patterns)
        if units[index] is None:
            pending.append(index)
    named = sum(1 for unit in units if unit is not None)

    neighbours = {}
    for index in pending:
        found = []
        for net in instances[index][2]:
            if net is None:
                continue
            readers = pins[root(net)]
            if len(readers) > fanout:
                continue
            found.extend(other for other in readers if other != index and instances[other][1] not in macros)
        if found:
            neighbours[index] = found

    # Each round votes on the units of the round before, as the layout flow
    # does. A tie goes to the unit met first, in the netlist's pin order.
    done = 0
    for _ in range(rounds):
        found = []
        for index in pending:
            if units[index] is not None or index not in neighbours:
                continue
            votes = {}
            for other in neighbours[index]:
                unit = units[other]
                if unit is not None:
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found.append((index, max(votes, key=votes.get)))
        if not found:
            break
        for index, unit in found:
            units[index] = unit
        done += 1
    voted = sum(1 for index in pending if units[index] is not None)
    return units, named, voted, done


# table

def read_synthesis(label, path, cells_path, patterns, macros, rounds, fanout):
    if cells_path is None:
        cells_path = os.path.join(os.path.dirname(path), "reports", "cells.txt")
    instances, joins = read_netlist(path)
    types = read_cell_report(cells_path)

    counts = {}
    for _, cell_type, _ in instances:
        counts[cell_type] = counts.get(cell_type, 0) + 1
    for cell_type, count in sorted(counts.items()):
        if cell_type not in types:
            raise Fault(f"{path}: cell type {cell_type}, which has no area in {cells_path} ({count} in the netlist)")
    for cell_type, count in sorted(counts.items()):
        if types[cell_type][0] != count:
            raise Fault(f"{path}: {count} cells of {cell_type}, {cells_path} counts {types[cell_type][0]}")
    for cell_type in types:
        if cell_type not in counts:
            raise Fault(f"{path}: no cell of {cell_type}, which {cells_path} counts {types[cell_type][0]} times")

    units, named, voted, rounds_run = assign_units(instances, joins, patterns, macros, rounds, fanout)
    rows = {}
    for index, (_, cell_type, _) in enumerate(instances):
        if cell_type in macros:
            row = "macros"
        else:
            row = units[index] or "without a unit"
        count, area = types[cell_type]
        cells, total = rows.get(row, (0, 0.0))
        rows[row] = (cells + 1, total + area / count)
    return {
        "label": label,
        "path": path,
        "cells_path": cells_path,
        "rows": rows,
        "named": named,
        "voted": voted,
        "rounds": rounds_run,
        "macro_types": {cell_type for cell_type in counts if cell_type in macros},
    }


def rst_table(header, rows):
    """A simple table; a row of None is a rule between groups of rows."""
    filled = [row for row in rows if row is not None]
    widths = [max(len(str(row[column])) for row in [header] + filled) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d,.]+", str(row[column])) for row in filled) for column in range(len(header))]

    def line(row):
        return "  ".join(f"{row[column]:>{widths[column]}}" if numeric[column] else f"{row[column]:<{widths[column]}}"
                         for column in range(len(row))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    lines = [rule, line(header), rule]
    for row in rows:
        lines.append(line([""] * len(header)) if row is None else line(row))
    lines.append(rule)
    return "\n".join(lines)


def table_of(syntheses, order, column, form, change):
    header = ["unit"] + [synthesis["label"] for synthesis in syntheses]
    for synthesis in syntheses[1:]:
        header.append(f"{synthesis['label']} - {syntheses[0]['label']}")

    def value(synthesis, rows):
        return sum(synthesis["rows"].get(row, (0, 0.0))[column] for row in rows)

    lines = []
    groups = [(unit, [unit]) for unit in order]
    groups += [None, ("standard cells", order), ("macros", ["macros"]), None, ("all cells", order + ["macros"])]
    for group in groups:
        if group is None:
            lines.append(None)
            continue
        title, rows = group
        values = [value(synthesis, rows) for synthesis in syntheses]
        lines.append([title] + [form(number) for number in values]
                     + [change(number - values[0]) for number in values[1:]])
    return rst_table(header, lines)


def report(syntheses, order):
    parts = ["Cells by unit."]
    parts.append(table_of(syntheses, order, 0, lambda n: f"{n:,}", lambda n: f"{n:+,}"))
    parts.append("Cell area in µm² by unit, from the cell usage report of each synthesis.")
    parts.append(table_of(syntheses, order, 1, lambda n: f"{n:,.1f}", lambda n: f"{n:+,.1f}"))
    how = [[synthesis["label"], f"{synthesis['named']:,}", f"{synthesis['voted']:,}",
            f"{synthesis['rows'].get('without a unit', (0, 0.0))[0]:,}", str(synthesis["rounds"])]
           for synthesis in syntheses]
    parts.append("Standard cells by the way they took their unit.")
    parts.append(rst_table(["netlist", "by name", "by neighbours", "none", "rounds"], how))
    parts.append("Inputs.")
    sources = [[synthesis["label"], synthesis["path"], synthesis["cells_path"]] for synthesis in syntheses]
    parts.append(rst_table(["netlist", "file", "cell usage report"], sources))
    return "\n\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST[,CELLS]",
                        help="a netlist and its label; the cell usage report defaults to reports/cells.txt beside it")
    parser.add_argument("--units", default="flow/common.tcl", help="Tcl file that sets unit_patterns")
    parser.add_argument("--macro", action="append", default=[], help="cell type of a macro, which takes no unit")
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--fanout", type=int, default=40, help="most pins on a net that votes")
    parser.add_argument("--out", help="reStructuredText table")
    options = parser.parse_args()

    try:
        if len(options.netlists) < 2:
            raise Fault("give two netlists or more")
        patterns = read_unit_patterns(options.units)
        macros = set(options.macro)
        syntheses = []
        for argument in options.netlists:
            label, equals, path = argument.partition("=")
            if not equals or not label or not path:
                raise Fault(f"'{argument}' is not LABEL=NETLIST[,CELLS]")
            path, _, cells_path = path.partition(",")
            syntheses.append(read_synthesis(label, path, cells_path or None, patterns, macros,
                                            options.rounds, options.fanout))
        for cell_type in macros:
            if not any(cell_type in synthesis["macro_types"] for synthesis in syntheses):
                raise Fault(f"macro {cell_type} is in none of the netlists")
        text = report(syntheses, [unit for unit, _ in patterns] + ["without a unit"])
    except Fault as fault:
        print(f"{NAME}: FAIL {fault}", file=sys.stderr)
        return 1

    if options.out:
        os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
        with open(options.out, "w") as channel:
            channel.write(text)
    print(text, end="")
    print(f"{NAME}: PASS {len(syntheses)} netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
