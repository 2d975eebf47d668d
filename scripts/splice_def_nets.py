#!/usr/bin/env python3
"""Put the wiring of a few routed nets into a layout whose other wires are held.

The metal-only ECO routes its touched nets in a scratch session in which
every other net is special. This takes those nets' entries from that
session's DEF into the edited DEF, which still holds every other wire as it
was, with any via definition that the new wiring uses.
"""

import argparse
import re
import sys


def fail(message):
    print(f"splice: {message}", file=sys.stderr)
    sys.exit(1)


def section(lines, name):
    """Start and end line of a DEF section (the header and END lines)."""
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
            start = number
        elif start is not None and line.strip() == f"END {name}":
            end = number
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name: (first line, last line) pairs."""
    found = {}
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        if line.lstrip().startswith("- "):
            if current is not None:
                fail(f"entry {current[0]} has no closing ';'")
            current = (line.split()[1], number)
        if current is not None and line.rstrip().endswith(";"):
            name, first = current
            if name in found:
                fail(f"entry {name} appears twice")
            found[name] = (first, number)
            current = None
    if current is not None:
        fail(f"entry {current[0]} has no closing ';'")
    return found


def text(lines, span):
    return lines[span[0]:span[1] + 1]


def connections(entry):
    """The pin list of a net entry, up to its first wiring statement."""
    words = " ".join(entry).replace(";", " ").split()
    for stop, word in enumerate(words):
        if word == "+" and words[stop + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            return words[:stop]
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="file with one touched net a line")
    parser.add_argument("--base", required=True, help="edited DEF, every other wire held")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = [line.strip() for line in open(args.nets) if line.strip()]
    if not nets:
        fail(f"no nets in {args.nets}")
    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")

    base_nets = entries(base, *section(base, "NETS"))
    routed_nets = entries(routed, *section(routed, "NETS"))
    replacements = {}
    for net in nets:
        if net not in base_nets or net not in routed_nets:
            fail(f"net {net} missing from {args.base if net not in base_nets else args.routed}")
        old = text(base, base_nets[net])
        new = text(routed, routed_nets[net])
        if connections(old) != connections(new):
            fail(f"net {net} has other pins in {args.routed}")
        if not any("ROUTED" in line for line in new):
            fail(f"net {net} has no wiring in {args.routed}")
        if any("ROUTED" in line for line in old):
            fail(f"net {net} still has wiring in {args.base}")
        replacements[base_nets[net][0]] = (base_nets[net][1], new)

    # via definitions that the new wiring uses
    base_vias = entries(base, *section(base, "VIAS"))
    routed_vias = entries(routed, *section(routed, "VIAS"))
    used = set()
    for _, new in replacements.values():
        for line in new:
            used.update(re.findall(r"\)\s+(\S+)(?=\s|$)", line))
    added = []
    for via in sorted(used & set(routed_vias)):
        if via in base_vias:
            if text(base, base_vias[via]) != text(routed, routed_vias[via]):
                fail(f"via {via} is defined differently in the two layouts")
        else:
            added.extend(text(routed, routed_vias[via]))

    out = []
    number = 0
    vias_start, vias_end = section(base, "VIAS")
    while number < len(base):
        if number in replacements:
            last, new = replacements[number]
            out.extend(new)
            number = last + 1
            continue
        line = base[number]
        if number == vias_start and added:
            count = int(line.split()[1]) + sum(1 for entry in added if entry.lstrip().startswith("- "))
            line = f"VIAS {count} ;"
        if number == vias_end and added:
            out.extend(added)
        out.append(line)
        number += 1
    open(args.out, "w").write("\n".join(out))
    added_count = sum(1 for line in added if line.lstrip().startswith("- "))
    print(f"splice: {len(replacements)} nets from {args.routed}, {added_count} via definitions added")


if __name__ == "__main__":
    main()
