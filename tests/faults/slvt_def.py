#!/usr/bin/env python3
"""Copy a DEF with too many SLVT cells, or a square die, to see the design figures fail."""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--every", type=int, default=3,
                        help="every Nth RVT or LVT standard cell becomes SLVT")
    parser.add_argument("--square", action="store_true", help="also make the die square")
    args = parser.parse_args()

    with open(args.input) as handle:
        text = handle.read()

    counter = 0
    changed = 0

    def swap(match):
        nonlocal counter, changed
        master = match.group(2)
        if re.match(r"(TAPCELL|FILLER|DECAP)", master) or not re.search(r"_ASAP7_75t_[RL]$", master):
            return match.group(0)
        counter += 1
        if counter % args.every:
            return match.group(0)
        changed += 1
        return match.group(1) + re.sub(r"_[RL]$", "_SL", master)

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    components = re.sub(r"(\n\s*-\s+\S+\s+)(\S+)", swap, text[start:end])
    text = text[:start] + components + text[end:]

    if args.square:
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        x0, y0, _, y1 = (int(value) for value in die.groups())
        text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x0 + y1 - y0} {y1} )" + text[die.end():]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"{changed} cells made SLVT{', die made square' if args.square else ''} in {args.output}")


if __name__ == "__main__":
    main()
