#!/usr/bin/env python3
"""Frame latency at four and five iterations from two bench logs, in cycles and
in microseconds at each grade's core period:
frame_latency.py --four LOG --five LOG --out TABLE"""

import argparse
import re
import sys

PERIODS_PS = {"1,100 MHz (909 ps)": 909, "1,200 MHz (833 ps)": 833}
FRAME = re.compile(r"^frame \S+ (\d+) done at cycle \d+: latency (\d+),")
BUDGET_US = 30.0


class Fault(Exception):
    pass


def worst_latency(path):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise Fault(f"can't read {path}: {error.strerror}")
    if "BENCH PASS" not in (line.strip() for line in lines):
        raise Fault(f"{path}: the bench did not pass")
    latencies = [int(match.group(2)) for match in map(FRAME.match, lines) if match]
    if len(latencies) < 2:
        raise Fault(f"{path}: {len(latencies)} frames with a latency, expected 2 or more")
    # the first frame after reset skips one pass, so the later frames are the worst
    return max(latencies), len(latencies)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--four", required=True)
    parser.add_argument("--five", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rows = []
    for iterations, path in ((4, args.four), (5, args.five)):
        cycles, frames = worst_latency(path)
        cells = [f"{cycles * period / 1e6:.2f}" for period in PERIODS_PS.values()]
        rows.append((iterations, cycles, frames, cells))
    header = ["Iterations", "Cycles"] + [f"us at {grade}" for grade in PERIODS_PS]
    lines = ["Frame latency, last slope in to last phase word out, worst frame of each run",
             "", ".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([header] + [[str(i), f"{c:,}"] + cells for i, c, _, cells in rows]):
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    lines += ["", f"The frame budget is {BUDGET_US:.0f} us."]
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("frame_latency: PASS " + ", ".join(f"{i} iterations {c:,} cycles" for i, c, _, _ in rows))


if __name__ == "__main__":
    try:
        main()
    except Fault as error:
        print(f"frame_latency: FAIL {error}")
        sys.exit(1)
