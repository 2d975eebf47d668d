#!/usr/bin/env python3
"""Register bits that each domain's reset sets, found in the RTL as Yosys reads it.

A bit counts as reset by a domain when its next value is a known constant
with that domain's reset net at 1 and every other input, register and memory
unknown, and is not known with the reset unknown too. Bits with a known next
value from any state are listed as constant, and the others as without reset.
"""

import argparse
import json
import os
import re
import subprocess

CELL = "ICGx2_ASAP7_75t_L"
MEMORY = "fakeram_256x128"

STUBS = f"""(* blackbox *)
module {CELL} (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module {MEMORY} (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                 input [127:0] w_mask_in, output [127:0] rd_out);
endmodule
"""

X = None


def merge(first, second):
    return first if first == second else X


def merge_all(vectors):
    result = list(vectors[0])
    for vector in vectors[1:]:
        result = [merge(a, b) for a, b in zip(result, vector)]
    return result


def extend(bits, width, signed):
    bits = list(bits[:width])
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def known(bits):
    return all(bit is not X for bit in bits)


def to_int(bits, signed):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    return [(value >> index) & 1 for index in range(width)]


def bit_not(a):
    return X if a is X else 1 - a


def bit_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return X


def bit_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return X


def bit_xor(a, b):
    if a is X or b is X:
        return X
    return a ^ b


def reduce_or(bits):
    result = 0
    for bit in bits:
        result = bit_or(result, bit)
    return result


def reduce_and(bits):
    result = 1
    for bit in bits:
        result = bit_and(result, bit)
    return result


def equal(a, b):
    result = 1
    for first, second in zip(a, b):
        if first is not X and second is not X:
            if first != second:
                return 0
        else:
            result = X
    return result


def shift(bits, amount, sign_extend, direction, width, vacant=0):
    """Yosys' shift worker on a known amount."""
    result = []
    for index in range(width):
        position = amount * direction + index
        if position < 0:
            result.append(vacant)
        elif position >= len(bits):
            result.append(bits[-1] if sign_extend and bits else vacant)
        else:
            result.append(bits[position])
    return result


def evaluate_cell(kind, params, inputs):
    """Output bits of one cell in three-valued logic; None where the kind is not modelled."""
    def number(name, default=0):
        text = params.get(name)
        return int(text, 2) if text else default

    width = number("Y_WIDTH") or number("WIDTH")
    a = inputs.get("A", [])
    b = inputs.get("B", [])
    a_signed = bool(number("A_SIGNED"))
    b_signed = bool(number("B_SIGNED"))

    if kind in ("$not", "$pos", "$neg"):
        a = extend(a, width, a_signed)
        if kind == "$not":
            return [bit_not(bit) for bit in a]
        if kind == "$pos":
            return a
        return from_int(-to_int(a, a_signed), width) if known(a) else [X] * width
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a = extend(a, width, a_signed)
        b = extend(b, width, b_signed)
        if kind == "$and":
            return [bit_and(x, y) for x, y in zip(a, b)]
        if kind == "$or":
            return [bit_or(x, y) for x, y in zip(a, b)]
        if kind == "$xor":
            return [bit_xor(x, y) for x, y in zip(a, b)]
        return [bit_not(bit_xor(x, y)) for x, y in zip(a, b)]
    if kind in ("$reduce_or", "$reduce_bool", "$reduce_and", "$reduce_xor", "$reduce_xnor",
                "$logic_not", "$logic_and", "$logic_or"):
        if kind in ("$reduce_or", "$reduce_bool"):
            bit = reduce_or(a)
        elif kind == "$reduce_and":
            bit = reduce_and(a)
        elif kind == "$logic_not":
            bit = bit_not(reduce_or(a))
        elif kind == "$logic_and":
            bit = bit_and(reduce_or(a), reduce_or(b))
        elif kind == "$logic_or":
            bit = bit_or(reduce_or(a), reduce_or(b))
        else:
            bit = 0
            for each in a:
                bit = bit_xor(bit, each)
            if kind == "$reduce_xnor":
                bit = bit_not(bit)
        return [bit] + [0] * (width - 1)
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(a), len(b))
        signed = a_signed and b_signed
        bit = equal(extend(a, size, signed), extend(b, size, signed))
        if kind in ("$ne", "$nex"):
            bit = bit_not(bit)
        return [bit] + [0] * (width - 1)
    if kind == "$mux":
        select = inputs["S"][0]
        if select == 0:
            return a
        if select == 1:
            return b
        return [merge(x, y) for x, y in zip(a, b)]
    if kind == "$bwmux":
        return [x if s == 0 else y if s == 1 else merge(x, y) for x, y, s in zip(a, b, inputs["S"])]
    if kind == "$pmux":
        # two selects high together give an unknown result
        select = inputs["S"]
        size = len(a)
        high = [index for index, bit in enumerate(select) if bit == 1]
        unknown = [index for index, bit in enumerate(select) if bit is X]
        if len(high) + len(unknown) > 1:
            return [X] * size
        if high:
            return b[high[0] * size:(high[0] + 1) * size]
        if unknown:
            return merge_all([a, b[unknown[0] * size:(unknown[0] + 1) * size]])
        return a
    if kind == "$bmux":
        select = inputs["S"]
        size = len(a) >> len(select)
        if known(select):
            index = to_int(select, False)
            return a[index * size:(index + 1) * size]
        if len(select) > 8:
            return [X] * size
        return merge_all([a[index * size:(index + 1) * size] for index in range(1 << len(select))])
    if kind == "$demux":
        select = inputs["S"]
        size = len(a)
        count = 1 << len(select)
        if known(select):
            index = to_int(select, False)
            return [0] * (index * size) + a + [0] * ((count - index - 1) * size)
        return [merge(bit, 0) for _ in range(count) for bit in a]
    if kind in ("$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx"):
        if not known(b):
            return [X] * width
        amount = to_int(b, b_signed)
        if kind in ("$shl", "$sshl"):
            return shift(extend(a, width, a_signed), amount, False, -1, width)
        if kind == "$shr":
            return shift(extend(a, max(width, len(a)), a_signed), amount, False, 1, width)
        if kind == "$sshr":
            return shift(a, amount, a_signed, 1, width)
        if kind == "$shift":
            return shift(extend(a, width, a_signed), amount, False, 1, width)
        return shift(a, amount, False, 1, width, X)
    if kind in ("$add", "$sub", "$mul", "$lt", "$le", "$gt", "$ge"):
        if not (known(a) and known(b)):
            return [X] * width
        x = to_int(a, a_signed and b_signed)
        y = to_int(b, a_signed and b_signed)
        if kind == "$add":
            return from_int(x + y, width)
        if kind == "$sub":
            return from_int(x - y, width)
        if kind == "$mul":
            return from_int(x * y, width)
        bit = {"$lt": x < y, "$le": x <= y, "$gt": x > y, "$ge": x >= y}[kind]
        return [int(bit)] + [0] * (width - 1)
    return None


class Design:
    """The flattened RTL with a three-valued evaluation of any net."""

    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        self.unmodelled = set()
        for name, cell in self.cells.items():
            if cell["type"] in ("$dff", "$memwr_v2"):
                continue
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port, index)
        self.forced = {}
        self.values = {}

    def force(self, forced):
        self.forced = dict(forced)
        self.values = {}

    def bit(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit, X)
        if bit in self.forced:
            return self.forced[bit]
        source = self.driver.get(bit)
        if source is None:
            return X
        name, port, index = source
        self.evaluate(name)
        return self.values[name][port][index]

    def evaluate(self, top):
        """Evaluates a cell and its whole input cone without recursion."""
        stack = [top]
        while stack:
            name = stack[-1]
            if name in self.values:
                stack.pop()
                continue
            cell = self.cells[name]
            directions = cell.get("port_directions", {})
            waiting = []
            for port, bits in cell["connections"].items():
                if directions.get(port) != "input":
                    continue
                for bit in bits:
                    if isinstance(bit, int) and bit not in self.forced:
                        source = self.driver.get(bit)
                        if source and source[0] not in self.values:
                            waiting.append(source[0])
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            inputs = {port: [self.bit(bit) for bit in bits] for port, bits in cell["connections"].items()
                      if directions.get(port) == "input"}
            result = evaluate_cell(cell["type"], cell.get("parameters", {}), inputs)
            outputs = {}
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                if result is None or port != "Y":
                    self.unmodelled.add(cell["type"])
                    outputs[port] = [X] * len(bits)
                else:
                    outputs[port] = list(result[:len(bits)]) + [X] * (len(bits) - len(result))
            self.values[name] = outputs


def run_yosys(files, top, work, yosys, timeout):
    os.makedirs(work, exist_ok=True)
    stubs = os.path.join(work, "black_boxes.sv")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    netlist = os.path.join(work, "flat.json")
    lines = [
        f"read_slang {stubs} {' '.join(files)} --top {top} --ignore-assertions",
        f"hierarchy -top {top}",
        "proc",
        "opt_clean",
        "rename -wire t:$dff",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script = os.path.join(work, "registers.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        status = subprocess.run([yosys, "-q", "-l", log + ".full", "-s", script], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout).returncode
    if status != 0:
        raise RuntimeError(f"Yosys ended with status {status}, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][top]


def bit_names(netnames):
    """Public names of each net bit, as (wire, position)."""
    names = {}
    for wire, net in netnames.items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((wire, position))
    return names


def index_name(net, position):
    if len(net["bits"]) == 1 and not net.get("offset") and not net.get("upto"):
        return ""
    offset = net.get("offset", 0)
    index = offset + (len(net["bits"]) - 1 - position if net.get("upto") else position)
    return f"[{index}]"


def registers(module):
    """Every register bit with its name, the variable or memory word that holds it, and its clock."""
    netnames = module["netnames"]
    aliases = bit_names(netnames)
    found = []

    # flops, named after the wire that they drive
    for name, cell in module["cells"].items():
        if cell["type"] != "$dff":
            continue
        wire = re.sub(r"(\[[0-9:]+\])?\$dff$", "", name)
        clock = cell["connections"]["CLK"][0]
        for bit, data in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            if wire in netnames and bit in netnames[wire]["bits"]:
                owner = wire
            else:
                # a flop that rename left unnamed: the deepest public name of its output
                candidates = aliases.get(bit, [])
                if not candidates:
                    found.append({"name": f"{name}?", "target": None, "data": [data], "clock": clock})
                    continue
                owner = max(candidates, key=lambda item: (item[0].count("."), -len(item[0])))[0]
            net = netnames[owner]
            position = net["bits"].index(bit)
            found.append({"name": owner + index_name(net, position), "target": owner, "position": position,
                          "width": len(net["bits"]), "data": [data], "clock": clock})

    # memory words, one write port list each
    ports = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$memwr_v2":
            ports.setdefault(cell["parameters"]["MEMID"].lstrip("\\"), []).append(cell)
    for memory, info in module.get("memories", {}).items():
        width = info["width"]
        for word in range(info["start_offset"], info["start_offset"] + info["size"]):
            writes = ports.get(memory, [])
            clock = writes[0]["connections"]["CLK"][0] if writes else "x"
            for position in range(width):
                found.append({"name": f"{memory}[{word}][{position}]", "target": f"{memory}[{word}]",
                              "position": position, "width": width, "memory": (memory, word, position),
                              "clock": clock})
    return found


def memory_next(design, writes, word, position):
    """Next value of one memory bit from its write ports, with the old value unknown."""
    candidates = []
    certain = False
    for cell in writes:
        connections = cell["connections"]
        enable = design.bit(connections["EN"][position])
        if enable == 0:
            continue
        address = [design.bit(bit) for bit in connections["ADDR"]]
        match = equal(address, from_int(word, len(address)))
        fires = bit_and(enable, match)
        if fires == 0:
            continue
        candidates.append(design.bit(connections["DATA"][position]))
        if fires == 1:
            certain = True
    if not candidates:
        return X
    if not certain:
        candidates.append(X)
    result = candidates[0]
    for value in candidates[1:]:
        result = merge(result, value)
    return result


def next_values(design, found, forced):
    design.force(forced)
    ports = {}
    for cell in design.cells.values():
        if cell["type"] == "$memwr_v2":
            ports.setdefault(cell["parameters"]["MEMID"].lstrip("\\"), []).append(cell)
    values = []
    for item in found:
        if "memory" in item:
            memory, word, position = item["memory"]
            values.append(memory_next(design, ports.get(memory, []), word, position))
        else:
            values.append(design.bit(item["data"][0]))
    return values


def clock_names(module):
    """The shortest public name of each clock net bit."""
    names = {}
    for bit, candidates in bit_names(module["netnames"]).items():
        names[bit] = min(candidates, key=lambda item: (item[0].count("."), len(item[0]), item[0]))
    return names


def derive(files, top, resets, work, yosys="yosys", timeout=600):
    """Register bits of the RTL, each with its domain ('' for none), reset value and clock name."""
    module = run_yosys(files, top, work, yosys, timeout)
    netnames = module["netnames"]
    for domain, net in resets:
        if net not in netnames:
            raise RuntimeError(f"no net {net} for the {domain} reset")
    design = Design(module)
    found = registers(module)

    free = next_values(design, found, {})
    forced = {}
    for domain, net in resets:
        forced[domain] = next_values(design, found, {bit: 1 for bit in netnames[net]["bits"]})

    clocks = clock_names(module)
    for index, item in enumerate(found):
        item["domains"] = []
        item["constant"] = free[index] is not X
        if not item["constant"]:
            for domain, _ in resets:
                if forced[domain][index] is not X:
                    item["domains"].append(domain)
                    item["value"] = forced[domain][index]
        clock = item.get("clock")
        item["clock_name"] = None
        if isinstance(clock, int) and clock in clocks:
            wire, position = clocks[clock]
            item["clock_name"] = wire + index_name(netnames[wire], position)
        item.pop("data", None)
    return found, sorted(design.unmodelled)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--reset", action="append", default=[], metavar="DOMAIN=NET",
                        help="a domain's reset net in the flattened RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for entry in args.replace:
        original, _, copy = entry.partition("=")
        files[files.index(original)] = copy
    resets = [tuple(entry.split("=", 1)) for entry in args.reset] or [("core", "u_clocks.core_rst"),
                                                                      ("lite", "u_clocks.lite_rst")]
    found, unmodelled = derive(files, design["top"], resets, args.work, args.yosys)
    with open(os.path.join(args.work, "registers.tsv"), "w") as out:
        out.write("bit\tdomain\tvalue\tclock\n")
        for item in found:
            domain = "+".join(item["domains"]) or ("constant" if item["constant"] else "-")
            out.write(f"{item['name']}\t{domain}\t{item.get('value', '-')}\t{item['clock_name']}\n")
    counts = {}
    for item in found:
        key = "+".join(item["domains"]) or ("constant" if item["constant"] else "none")
        counts[key] = counts.get(key, 0) + 1
    print(f"{len(found)} register bits: " + ", ".join(f"{count} {key}" for key, count in sorted(counts.items())))
    if unmodelled:
        print("cell kinds taken as unknown: " + ", ".join(unmodelled))


if __name__ == "__main__":
    main()
