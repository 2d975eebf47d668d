#!/usr/bin/env python3
"""Copy a DEF with one full-height M9 strap of a supply net removed, with its via stacks."""

import argparse
import os
import re

STRIPE = re.compile(r"^\s*(?:\+ ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
POINT = re.compile(r"^\s*(?:\+ ROUTED|NEW) \w+ \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--x", type=float, help="the strap nearest this x in um goes; default the die centre")
    args = parser.parse_args()

    with open(args.input) as handle:
        lines = handle.read().split("\n")

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", "\n".join(lines[:200]))
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "\n".join(lines[:200])).group(1))
    centre = args.x * units if args.x is not None else (int(die.group(1)) + int(die.group(3))) / 2
    height = int(die.group(4)) - int(die.group(2))

    # the net's lines in SPECIALNETS
    start = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS"))
    first = next(index for index in range(start, len(lines))
                 if re.match(r"^\s*-\s+" + re.escape(args.net) + r"\s", lines[index]))
    last = next(index for index in range(first, len(lines)) if lines[index].rstrip().endswith(";"))

    # the full-height strap nearest that x
    straps = []
    for index in range(first, last + 1):
        match = STRIPE.match(lines[index])
        if match and match.group(1) == match.group(3) and abs(int(match.group(4)) - int(match.group(2))) > height // 2:
            straps.append(int(match.group(1)))
    if not straps:
        raise SystemExit(f"no M9 strap of {args.net} in {args.input}")
    victim = min(straps, key=lambda x: abs(x - centre))

    # The strap goes with every via and fill shape centred on it, so that
    # the rails below it keep only their other straps. Rings stay.
    keep = []
    removed = 0
    for index in range(first, last + 1):
        line = lines[index]
        match = POINT.match(line)
        if match and "FOLLOWPIN" not in line and "RING" not in line:
            x0 = int(match.group(1))
            x1 = x0 if match.group(3) in (None, "*") else int(match.group(3))
            if (x0 + x1) / 2 == victim and abs(x1 - x0) < units:
                removed += 1
                continue
        keep.append(line)

    # the net's first wire opens with + ROUTED, and its last ends the net
    body = keep[1:]
    if body and not any(line.lstrip().startswith("+ ROUTED") for line in body):
        body[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", body[0], count=1)
    if body and not body[-1].rstrip().endswith(";"):
        body[-1] = body[-1].rstrip() + " ;"
    lines[first:last + 1] = keep[:1] + body

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.net} M9 strap at x {victim} removed with {removed - 1} via and fill shapes in {args.output}")


if __name__ == "__main__":
    main()
