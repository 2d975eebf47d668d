#!/usr/bin/env python3
"""What a metal-only ECO changed between two DEFs of one block.

Lists cells added, removed, moved and resized, nets whose pins or wiring
changed, and the metal and cut layers whose shapes changed, which are the
masks that a metal-only revision remakes. Via names are resolved to their
layers from the technology LEF. This is a report for the run record; the
sign-off's frozen check judges the change.
"""

import argparse
import re
import sys


def fail(message):
    print(f"eco changes: {message}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    """Text of each top-level DEF section, and its entries by name."""
    text = {}
    items = {}
    current = None
    entry = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^([A-Z]+)\s+\d+\s*;", stripped)
                if match and match.group(1) in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES"):
                    current = match.group(1)
                    items[current] = {}
                    text.setdefault(current, [])
                    continue
                if stripped and not stripped.startswith("#"):
                    text.setdefault("HEADER", []).append(stripped)
                continue
            if stripped == f"END {current}":
                if entry is not None:
                    fail(f"{path}: entry {entry[0]} in {current} has no closing ';'")
                current = None
                continue
            text[current].append(stripped)
            if stripped.startswith("- "):
                if entry is not None:
                    fail(f"{path}: entry {entry[0]} in {current} has no closing ';'")
                entry = (stripped.split()[1], [])
            if entry is None:
                fail(f"{path}: line outside an entry in {current}: {stripped[:80]}")
            entry[1].append(stripped)
            if stripped.endswith(";"):
                items[current][entry[0]] = " ".join(entry[1])
                entry = None
    for name in ("COMPONENTS", "NETS"):
        if name not in items:
            fail(f"{path}: no {name} section")
    return text, items


def component(entry):
    words = entry.replace(";", " ").split()
    master = words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            place = tuple(words[index + 2:index + 4]) + (words[index + 5],)
    return master, place


def net_parts(entry):
    """Pins and wiring statements of a net entry."""
    body = entry.rstrip(";").strip()
    cut = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", body)
    head = body[:cut.start()] if cut else body
    wiring = body[cut.end():] if cut else ""
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    pieces = [piece.strip() for piece in re.split(r"\bNEW\b", wiring) if piece.strip()]
    return pins, pieces


def via_layers(lef_paths):
    layers = {}
    for path in lef_paths:
        via = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    layers[via] = []
                elif via and words[:1] == ["LAYER"]:
                    layers[via].append(words[1].rstrip(";"))
                elif via and words[:2] == ["END", via]:
                    via = None
    return layers


def piece_layers(piece, vias):
    words = piece.replace("+ SHAPE", " ").split()
    if not words:
        return set()
    found = {words[0]}
    for word in words[1:]:
        if word in vias:
            found.update(vias[word])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions (repeat)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before_text, before = sections(args.before)
    after_text, after = sections(args.after)
    vias = via_layers(args.lef)
    for defined in (before.get("VIAS", {}), after.get("VIAS", {})):
        for name, entry in defined.items():
            vias.setdefault(name, sorted(set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry))))
    if not vias:
        fail("no via definitions read; give the technology LEF")

    lines = []
    old_cells, new_cells = before["COMPONENTS"], after["COMPONENTS"]
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    moved, resized = [], []
    for name in sorted(set(old_cells) & set(new_cells)):
        old_master, old_place = component(old_cells[name])
        new_master, new_place = component(new_cells[name])
        if old_master != new_master:
            resized.append(f"{name} {old_master} -> {new_master}")
        if old_place != new_place:
            moved.append(f"{name} {old_place} -> {new_place}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        lines.append(f"cells {label}: {len(names)}")
        lines.extend(f"  {name}" for name in names)

    changed_layers = set()
    rerouted = []
    old_nets, new_nets = before["NETS"], after["NETS"]
    for name in sorted(set(old_nets) | set(new_nets)):
        if old_nets.get(name) == new_nets.get(name):
            continue
        old_pins, old_wiring = net_parts(old_nets.get(name, ""))
        new_pins, new_wiring = net_parts(new_nets.get(name, ""))
        gone = set(old_wiring) - set(new_wiring)
        come = set(new_wiring) - set(old_wiring)
        layers = set()
        for piece in gone | come:
            layers |= piece_layers(piece, vias)
        changed_layers |= layers
        status = "new net" if name not in old_nets else "removed net" if name not in new_nets else "changed"
        pins_in = sorted(" ".join(pin) for pin in new_pins - old_pins)
        pins_out = sorted(" ".join(pin) for pin in old_pins - new_pins)
        rerouted.append(f"  {name}: {status}, pins {len(new_pins)}, wiring pieces {len(gone)} removed "
                        f"{len(come)} added, layers {' '.join(sorted(layers)) or 'none'}"
                        + (f", pins joined: {', '.join(pins_in)}" if pins_in else "")
                        + (f", pins left: {', '.join(pins_out)}" if pins_out else ""))
    lines.append(f"nets changed: {len(rerouted)}")
    lines.extend(rerouted)
    lines.append(f"layers with changed shapes: {' '.join(sorted(changed_layers)) or 'none'}")

    others = []
    for name in sorted(set(before_text) | set(after_text)):
        if name in ("COMPONENTS", "NETS"):
            continue
        if before_text.get(name) != after_text.get(name):
            others.append(name)
    lines.append(f"other sections changed: {' '.join(others) or 'none'}")

    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
