#!/usr/bin/env python3
"""Copies a hand-off view with one fault, for the view checks' runs that must fail."""

import argparse
import re
import sys


def lef_pin(text):
    # the first signal pin moves 0.5 um along its edge
    match = re.search(r"(PIN (?!VDD|VSS)\S+.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    moved = f"{x1 + 0.5:.3f} {y1:g} {x2 + 0.5:.3f} {y2:g}"
    return text[:match.start(2)] + moved + text[match.end(5):]


def lef_size(text):
    return re.sub(r"SIZE ([\d.]+) BY", lambda found: f"SIZE {float(found.group(1)) + 0.054:.3f} BY", text, count=1)


def lef_supply(text):
    # an M9 obstruction over the whole die, which covers the supply pins
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    return text.replace("  OBS\n", f"  OBS\n    LAYER M9 ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n", 1)


def liberty_arc(text):
    # every delay table of one output pin 20 ps later
    start = text.index('pin("m_axis_tdata[5]")')
    end = text.index("pin(", start + 10)
    later = lambda number: f"{float(number.group(0)) + 20:g}"
    shift = lambda found: found.group(1) + re.sub(r"-?\d+(?:\.\d+)?", later, found.group(2))
    block = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*)(values\([^)]*\))", shift, text[start:end])
    return text[:start] + block + text[end:]


def liberty_hold(text):
    # every hold table of one input behind joint inputs 25 ps lower, so the
    # view asks less hold than flat timing
    start = text.index('pin("s_axis_tdata[21]")')
    end = text.index("pin(", start + 10)
    lower = lambda number: f"{float(number.group(0)) - 25:g}"
    shift = lambda found: found.group(1) + re.sub(r"-?\d+(?:\.\d+)?", lower, found.group(2))
    groups = re.split(r"(?=timing\(\) \{)", text[start:end])
    groups = [re.sub(r"((?:rise|fall)_constraint\([^)]*\) \{\s*)(values\([^)]*\))", shift, group)
              if "hold_rising" in group else group for group in groups]
    return text[:start] + "".join(groups) + text[end:]


def sdc_source(text):
    return "source /opt/signoff/sdc.tcl\n" + text


def sdc_period(text):
    return re.sub(r"create_clock -name core_clk -period [\d.]+", "create_clock -name core_clk -period 880.0000", text)


def sdc_hold(text):
    # 20 ps more hold uncertainty on every clock
    return re.sub(r"(set_clock_uncertainty -hold )([\d.]+)", lambda found: f"{found.group(1)}{float(found.group(2)) + 20:.4f}",
                  text)


FAULTS = {"lef-pin": lef_pin, "lef-size": lef_size, "lef-supply": lef_supply,
          "liberty-arc": liberty_arc, "liberty-hold": liberty_hold, "sdc-source": sdc_source,
          "sdc-period": sdc_period, "sdc-hold": sdc_hold}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    broken = FAULTS[args.fault](text)
    if broken == text:
        print(f"break_views: {args.fault} changed nothing in {args.source}", file=sys.stderr)
        return 1
    with open(args.copy, "w") as handle:
        handle.write(broken)
    return 0


if __name__ == "__main__":
    sys.exit(main())
