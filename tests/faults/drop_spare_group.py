#!/usr/bin/env python3
"""Copy a DEF with one spare cell group taken out, by default the one whose loss leaves a register farthest from the rest."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))
import spare_cells  # noqa: E402


def needed_group(path):
    """The group without which some register is farthest from a group, and that distance."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    masters = spare_cells.read_lef([os.path.join(flow_home, "platforms", "asap7", "lef",
                                                 f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
                                    for flavor in ("R", "L", "SL")])
    units, components, _ = spare_cells.read_def(path)
    cells = {}
    for name, placed in components.items():
        match = spare_cells.SPARE.match(name)
        if match:
            cells.setdefault(match.group(1), []).append(spare_cells.centre(masters, units, name, placed))
    if len(cells) < 2:
        raise SystemExit(f"fewer than two spare groups in {path}")
    positions = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                 for group, points in cells.items()}

    # without a group, its registers fall to their second nearest
    worst = {group: 0.0 for group in positions}
    for name, placed in components.items():
        if not spare_cells.REGISTER.match(placed[0]) or name.startswith("spare_"):
            continue
        x, y = spare_cells.centre(masters, units, name, placed)
        ranked = sorted((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in positions.items())
        for group in positions:
            distance = ranked[1][0] if group == ranked[0][1] else ranked[0][0]
            worst[group] = max(worst[group], distance)
    group = max(worst, key=worst.get)
    return group, worst[group]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--group", help="group to take out, such as g07")
    args = parser.parse_args()

    if args.group:
        group, note = args.group, ""
    else:
        group, distance = needed_group(args.input)
        note = f", which leaves a register {distance:.1f} um from the nearest group"

    with open(args.input) as handle:
        text = handle.read()
    prefix = f"spare_{group}_"

    # components
    start = text.index("\nCOMPONENTS ")
    body = text.index(";", start) + 1
    end = text.index("\nEND COMPONENTS", body)
    kept = []
    removed = []
    for statement in text[body:end].split(";")[:-1]:
        words = statement.split()
        if len(words) > 1 and words[1].startswith(prefix):
            removed.append(words[1])
        else:
            kept.append(statement)
    if not removed:
        raise SystemExit(f"no spare group {group} in {args.input}")
    count = int(text[start:body].split()[1]) - len(removed)
    text = text[:start] + f"\nCOMPONENTS {count} ;" + ";".join(kept) + ";" + text[end:]

    # their pins on nets
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    terminal = re.compile(r"\(\s*" + re.escape(prefix) + r"[a-z]+\d+\s+\S+\s*\)\s?")
    text = text[:start] + terminal.sub("", text[start:end]) + text[end:]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"group {group} ({len(removed)} cells) taken out of {args.output}{note}")


if __name__ == "__main__":
    main()
