#!/usr/bin/env python3
"""Compare two abstracts of the block: size, pins, layers and obstructions must be equal."""
import argparse
import re
import sys


def read_macro(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        sys.exit(f"lef_equal: FAIL can't read {path}: {error}")
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"lef_equal: FAIL {path} holds {len(macros)} macros, want 1")
    name, body = macros[0]

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"lef_equal: FAIL no SIZE in {path}")

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        attributes = tuple(re.findall(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;", pin_body, re.M))
        pins[pin] = (attributes, shapes(pin_body))

    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "name": name,
        "size": (size.group(1), size.group(2)),
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, tuple(words[1:5])))
        elif words[0] in ("POLYGON", "VIA"):
            found.append((layer, tuple(words)))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the released abstract")
    parser.add_argument("candidate", help="the abstract that must equal it")
    args = parser.parse_args()

    reference = read_macro(args.reference)
    candidate = read_macro(args.candidate)
    faults = []
    if reference["name"] != candidate["name"]:
        faults.append(f"macro {candidate['name']}, want {reference['name']}")
    if reference["size"] != candidate["size"]:
        faults.append(f"size {' x '.join(candidate['size'])}, want {' x '.join(reference['size'])}")
    for pin in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if pin not in candidate["pins"]:
            faults.append(f"pin {pin} missing")
        elif pin not in reference["pins"]:
            faults.append(f"pin {pin} added")
        elif reference["pins"][pin] != candidate["pins"][pin]:
            faults.append(f"pin {pin} differs in direction, use, layer or shape")
    if reference["obstructions"] != candidate["obstructions"]:
        faults.append("obstructions differ")
    if not reference["pins"] or not reference["obstructions"]:
        faults.append("the reference has no pins or no obstructions")

    layers = sorted({layer for layer, _ in reference["obstructions"]})
    summary = (f"size {' x '.join(reference['size'])}, {len(reference['pins'])} pins, "
               f"{len(reference['obstructions'])} obstruction shapes on {' '.join(layers)}")
    if faults:
        print(f"lef_equal: FAIL {len(faults)} differences: " + "; ".join(faults[:10]))
        sys.exit(1)
    print(f"lef_equal: PASS {summary}, equal in both")


if __name__ == "__main__":
    main()
