#!/usr/bin/env python3
"""Copy a netlist with one scan chain broken, to see the scan shift simulation fail."""

import argparse
import importlib.machinery
import importlib.util
import os
import re
import sys


def load_scan_shift_sim():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts/scan_shift_sim")
    loader = importlib.machinery.SourceFileLoader("scan_shift_sim", path)
    spec = importlib.util.spec_from_loader("scan_shift_sim", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--fault", choices=["cut", "hold"], default="cut",
                        help="cut: the scan input of a flop in mid-chain is tied low; "
                             "hold: its scan enable is tied low, which only simulation sees")
    args = parser.parse_args()

    scan = load_scan_shift_sim()
    netlist = scan.Netlist(*scan.read_netlist(args.netlist, scan.DESIGN))
    order, _, fault = netlist.trace(args.chain)
    if fault or not order:
        sys.exit(f"chain {args.chain} is already broken: {fault}")
    victim = order[len(order) // 2]
    pin = "SI" if args.fault == "cut" else "SE"

    with open(args.netlist) as handle:
        text = handle.read()
    name = re.escape("\\" + victim + " ") if not re.fullmatch(r"\w+", victim) else re.escape(victim) + r"\b"
    start = re.search(name + r"\s*\(", text)
    if not start:
        sys.exit(f"no instance {victim}")
    end = text.index(";", start.end())
    statement = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", text[start.start():end], count=1)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text[:start.start()] + statement + text[end:])
    print(f"chain {args.chain}: {pin} of {victim} (flop {len(order) // 2} of {len(order)}) tied low in {args.output}")


if __name__ == "__main__":
    main()
