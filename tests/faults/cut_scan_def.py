#!/usr/bin/env python3
"""Copy a placed DEF with the scan input of one flop in mid-chain taken off its net."""

import argparse
import os
import re

SCAN_INPUT = re.compile(r"\(\s*(\S+)\s+SI\s*\)\s*")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as handle:
        text = handle.read()

    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = [match for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", text[start:end], re.S)
            if SCAN_INPUT.search(match.group(2))]
    if not nets:
        raise SystemExit(f"no scan input on any net of {args.input}")

    # A net from the middle of the file, whose scan input is neither end of a chain
    net = nets[len(nets) // 2]
    body = net.group(2)
    victim = SCAN_INPUT.search(body)
    cut = body[:victim.start()] + body[victim.end():]
    first = start + net.start(2)
    text = text[:first] + cut + text[first + len(body):]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"SI of {victim.group(1)} taken off net {net.group(1)} in {args.output}")


if __name__ == "__main__":
    main()
