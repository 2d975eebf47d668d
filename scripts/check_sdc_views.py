#!/usr/bin/env python3
"""The handed-off constraints, read in a plain timer, against the sign-off's slack.

Each mode's SDC must hold no source command, proc or call into the sign-off
installation. Read with the netlist and the parasitics of a corner in a fresh
session of OpenSTA, it must give the sign-off report's worst setup and hold
slack of that mode and corner within the tolerance. A missing report or
figure fails.

The kit's clock gates give their only conditional arc to the falling edge of
GCLK. With the test enable held at 1 in shift mode, that condition is always
true, so OpenSTA drops the unconditional arc that carries the rising edge and
the gated clocks lose their latency up to the gate. Each session therefore
reads its corner's sequential libraries from run-time copies in the work
folder, in which a GCLK condition that the test enable alone makes true is
left out.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

NAME = "sdc_views"
TOLERANCE = 8.0
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_sdc_views.tcl")
FORBIDDEN = re.compile(r"^\s*(source|proc)\b|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::", re.M)


def fail(message):
    print(f"{NAME}: {message}", file=sys.stderr)
    print(f"{NAME}: FAIL not run")
    sys.exit(1)


def test_enable_true(condition):
    """True if the condition holds with SE at 1, whatever ENA is."""
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    try:
        return all(eval(expression, {"__builtins__": {}}, {"SE": True, "ENA": enable}) for enable in (False, True))
    except (NameError, SyntaxError):
        return False


def copy_without_test_condition(source, copy):
    """Copies a Liberty file without the GCLK timing conditions that SE at 1 makes true."""
    depth = 0
    gate_cell = None
    gate_pin = None
    timing = None
    dropped = 0
    kept = []
    with open(source) as handle:
        for line in handle:
            stripped = line.strip()
            if gate_cell is None and re.match(r"cell\s*\(", stripped):
                gate_cell = [depth, False]
            elif gate_cell and stripped.startswith("clock_gating_integrated_cell"):
                gate_cell[1] = True
            elif gate_cell and gate_cell[1] and re.match(r"pin\s*\(\s*\"?GCLK\"?\s*\)", stripped):
                gate_pin = depth
            elif gate_pin is not None and re.match(r"timing\s*\(", stripped):
                timing = depth
            condition = re.match(r'when\s*:\s*"([^"]*)"', stripped)
            if timing is not None and condition and test_enable_true(condition.group(1)):
                dropped += 1
            else:
                kept.append(line)
            depth += line.count("{") - line.count("}")
            if timing is not None and depth <= timing:
                timing = None
            if gate_pin is not None and depth <= gate_pin:
                gate_pin = None
            if gate_cell and depth <= gate_cell[0]:
                gate_cell = None
    with open(copy, "w") as handle:
        handle.writelines(kept)
    return dropped


def gate_libraries(corner, folder):
    """Copies of the corner's sequential libraries; returns the count of conditions left out."""
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's libraries can't be found")
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                           f"asap7sc7p5t_SEQ_*_{corner.upper()}_nldm_*.lib")
    os.makedirs(folder, exist_ok=True)
    dropped = 0
    for source in sorted(glob.glob(pattern)):
        dropped += copy_without_test_condition(source, os.path.join(folder, os.path.basename(source)))
    return dropped


def pairs(items, label):
    found = {}
    for item in items:
        key, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            fail(f"no {label} file for '{item}'")
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", default=[], help="MODE=written constraints")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=parasitics")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--work", default=f"build/checks/{NAME}")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps")
    args = parser.parse_args()

    modes = pairs(args.sdc, "SDC")
    corners = pairs(args.spef, "SPEF")
    if not modes or not corners:
        fail("no modes or corners given")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    if not os.path.isfile(args.report):
        fail(f"no sign-off report {args.report}")
    try:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"sign-off report {args.report} unreadable: {error}")
    os.makedirs(args.work, exist_ok=True)
    faults = []

    # plain text only
    for mode, path in sorted(modes.items()):
        with open(path) as handle:
            text = handle.read()
        for found in FORBIDDEN.finditer(text):
            line = text.count("\n", 0, found.start()) + 1
            faults.append(f"{mode}: {path} line {line} needs the sign-off installation or a proc ({found.group(0).strip()})")

    # clock gate libraries
    gate_folders = {}
    for corner in sorted(corners):
        gate_folders[corner] = os.path.join(args.work, "liberty", corner)
        if gate_libraries(corner, gate_folders[corner]) == 0:
            fail(f"no clock gate condition left out of the {corner} sequential libraries")

    # one plain session a mode and corner, two at a time
    jobs = [(mode, corner) for mode in sorted(modes) for corner in sorted(corners)]
    results = {}
    for start in range(0, len(jobs), 2):
        running = []
        for mode, corner in jobs[start:start + 2]:
            label = f"{mode}_{corner}"
            out = os.path.join(args.work, f"{label}.txt")
            if os.path.exists(out):
                os.remove(out)
            environment = dict(os.environ, SDC_CORNER=corner, SDC_NETLIST=args.netlist, SDC_SPEF=corners[corner],
                               SDC_FILE=modes[mode], SDC_OUT=out, SDC_LIBERTY=gate_folders[corner],
                               RESULTS_DIR=args.work)
            log = open(os.path.join(args.work, f"{label}.log"), "w")
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", SESSION_SCRIPT],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL)
            running.append((mode, corner, label, out, process, log))
        for mode, corner, label, out, process, log in running:
            try:
                status = process.wait(timeout=1800)
            except subprocess.TimeoutExpired:
                process.kill()
                status = "a time-out"
            log.close()
            values = {}
            if status == 0 and os.path.isfile(out):
                with open(out) as handle:
                    for line in handle:
                        words = line.split()
                        if len(words) == 2:
                            values[words[0]] = float(words[1])
            if status != 0 or set(values) != {"setup", "hold"}:
                faults.append(f"{label}: the session ended with {status} and no slack, see {args.work}/{label}.log")
                continue
            results[(mode, corner)] = values

    # against the sign-off
    report = open(os.path.join(args.work, "comparison.txt"), "w")
    report.write(f"worst slack, ps: plain session with the handed-off SDC against the sign-off; tolerance {args.tolerance:.1f} ps\n")
    worst = 0.0
    for (mode, corner), values in sorted(results.items()):
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner.upper()}_ns"
            if key not in figures:
                faults.append(f"the sign-off report has no {key}")
                continue
            signoff = figures[key] * 1000.0
            difference = values[check] - signoff
            worst = max(worst, abs(difference))
            report.write(f"{mode} {corner} {check}: session {values[check]:.1f}, sign-off {signoff:.1f}, difference {difference:+.1f}\n")
            if abs(difference) > args.tolerance:
                faults.append(f"{mode} {corner} {check}: {values[check]:.1f} ps against the sign-off's {signoff:.1f} ps")
    for fault in faults:
        report.write(f"fault: {fault}\n")
    report.close()

    shown = ", ".join(f"{mode} {corner} {values['setup']:.1f}/{values['hold']:.1f}"
                      for (mode, corner), values in sorted(results.items()))
    verdict = "FAIL" if faults else "PASS"
    summary = (f"{NAME}: {verdict} setup/hold ps {shown}; at most {worst:.1f} ps from the sign-off"
               f" (tolerance {args.tolerance:.0f} ps)")
    with open(os.path.join(args.work, "figures.txt"), "w") as handle:
        handle.write(summary + "\n")
        for fault in faults:
            handle.write(fault + "\n")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
