#!/usr/bin/env python3
"""Hold of a routed layout with the router's joined-input timing, at FF, TT and SS in both modes."""

import argparse
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_sdc_views  # noqa: E402  (the clock gate copies)

NAME = "joined_hold"
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "joined_input_hold.tcl")
CORNERS = ("ff", "tt", "ss")
TIMINGS = ("joined", "alone")
FIGURES = ("worst", "failing", "paths", "joined", "joined_pin")


def fail(message):
    print(f"{NAME}: {message}", file=sys.stderr)
    print(f"{NAME}: FAIL not run, {message}")
    sys.exit(1)


def pairs(items, label):
    found = {}
    for item in items:
        key, _, path = item.partition("=")
        if not key or not path:
            fail(f"'{item}' is no {label.upper()}=FILE pair")
        if not os.path.isfile(path):
            fail(f"no {label} file {path} for {key}")
        found[key] = path
    return found


def parse(path, timings):
    """Figures and path lines of one session, or None where anything is missing."""
    figures = {timing: {} for timing in timings}
    lines = {timing: {"fail": [], "path": [], "end": []} for timing in timings}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            fields = line.split("\t")
            head = fields[0].split()
            if len(fields) == 5 and len(head) == 2 and head[0] in figures and head[1] in ("fail", "path", "end"):
                lines[head[0]][head[1]].append({"slack": float(fields[1]), "start": fields[2], "end": fields[3],
                                                "gates": [gate for gate in fields[4].split(",") if gate]})
            elif len(head) == 2 and head[0] == "unannotated":
                figures[head[0]] = int(head[1])
            elif len(head) == 3 and head[0] in figures and head[1] in FIGURES:
                figures[head[0]][head[1]] = float(head[2]) if head[1] == "worst" else int(head[2])
    if "unannotated" not in figures:
        return None, None
    for timing in timings:
        if set(figures[timing]) != set(FIGURES) or figures[timing]["paths"] != len(lines[timing]["path"]) \
                or figures[timing]["failing"] != len(lines[timing]["fail"]):
            return None, None
    return figures, lines


def run_session(command, environment, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return "a time-out"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--netlist", help="the layout's netlist")
    layout.add_argument("--odb", help="the layout's database, in place of the netlist")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=parasitics, for ff, tt and ss")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=constraints as committed")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to time, each with its SPEF")
    parser.add_argument("--pnr", required=True, help="the router's command, which runs a script and exits")
    parser.add_argument("--hook", default="", help="the router's settings that time each input alone, for comparison")
    parser.add_argument("--paths", type=int, default=100, help="how many of the worst hold paths are looked at")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--work", default=f"build/checks/{NAME}")
    args = parser.parse_args()

    started = time.time()
    layout_file = args.netlist or args.odb
    if not os.path.isfile(layout_file):
        fail(f"no layout file {layout_file}")
    spefs = pairs(args.spef, "SPEF")
    modes = pairs(args.sdc, "SDC")
    corners = [corner for corner in args.corners.split(",") if corner]
    if not corners or not modes:
        fail("no corners or modes given")
    for corner in corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        if corner not in spefs:
            fail(f"no SPEF for the {corner} corner")
    if args.hook and not os.path.isfile(args.hook):
        fail(f"no hook file {args.hook}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's libraries can't be found")
    timings = TIMINGS if args.hook else TIMINGS[:1]
    os.makedirs(args.work, exist_ok=True)

    # clock gate copies, one folder a corner
    liberty = {}
    for corner in corners:
        liberty[corner] = os.path.join(args.work, "liberty", corner)
        if check_sdc_views.gate_libraries(corner, liberty[corner]) == 0:
            fail(f"no clock gate condition left out of the {corner} sequential libraries")

    # one session a corner and mode
    jobs = []
    for corner in corners:
        for mode in sorted(modes):
            label = f"{mode}_{corner}"
            out = os.path.join(args.work, f"{label}.txt")
            if os.path.exists(out):
                os.remove(out)
            environment = dict(os.environ, JH_CORNER=corner, JH_SDC=modes[mode], JH_SPEF=spefs[corner],
                               JH_LIBERTY=liberty[corner], JH_OUT=out, JH_PATHS=str(args.paths),
                               JH_HOOK=args.hook, RESULTS_DIR=args.work)
            environment.pop("JH_NETLIST", None)
            environment.pop("JH_ODB", None)
            environment["JH_NETLIST" if args.netlist else "JH_ODB"] = layout_file
            jobs.append((corner, mode, label, out, environment))
    command = shlex.split(args.pnr) + [SESSION_SCRIPT]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        statuses = list(pool.map(lambda job: run_session(command, job[4], os.path.join(args.work, f"{job[2]}.log"),
                                                         args.timeout), jobs))

    faults = []
    results = {}
    for (corner, mode, label, out, _), status in zip(jobs, statuses):
        if status != 0 or not os.path.isfile(out):
            faults.append(f"{mode} {corner}: the session ended with {status} and no figures, see {args.work}/{label}.log")
            continue
        figures, lines = parse(out, timings)
        if figures is None:
            faults.append(f"{mode} {corner}: figures in {out} can't be read")
            continue
        if figures["unannotated"] > 0:
            faults.append(f"{mode} {corner}: {figures['unannotated']} loaded drivers have no parasitics in "
                          f"{spefs[corner]}, see {args.work}/{label}.log")
        for timing in timings:
            if figures[timing]["paths"] == 0:
                faults.append(f"{mode} {corner} {timing}: no hold paths")
            if figures[timing]["worst"] < 0 or figures[timing]["failing"] > 0:
                faults.append(f"{mode} {corner} {timing}: worst hold {figures[timing]['worst']:.1f} ps, "
                              f"{figures[timing]['failing']} endpoints under 0")
        results[(corner, mode)] = (figures, lines)

    # one line a corner and mode, and the failing endpoints
    report = open(os.path.join(args.work, "figures.txt"), "w")
    shown = []
    for corner in corners:
        for mode in sorted(modes):
            if (corner, mode) not in results:
                continue
            figures, lines = results[(corner, mode)]
            joined = figures["joined"]
            line = (f"{NAME} {corner} {mode}: worst hold {joined['worst']:.1f} ps, {joined['failing']} endpoints under 0, "
                    f"{joined['joined']} of {joined['paths']} worst paths through a joined gate "
                    f"({joined['joined_pin']} by a joined input)")
            item = f"{corner} {mode} {joined['worst']:.1f}"
            if "alone" in figures:
                alone = figures["alone"]
                line += (f"; alone {alone['worst']:.1f} ps, {alone['failing']} under 0, "
                         f"{alone['joined']} of {alone['paths']} through a joined gate")
                ends = {path["end"]: path["slack"] for path in lines["alone"]["end"]}
                costs = [ends[path["end"]] - path["slack"] for path in lines["joined"]["path"] if path["end"] in ends]
                if costs:
                    line += f"; joined timing costs at most {max(costs):.1f} ps on the {len(costs)} worst endpoints"
                item += f" (alone {alone['worst']:.1f})"
            shown.append(item)
            print(line)
            report.write(line + "\n")
            for timing in timings:
                for path in lines[timing]["fail"]:
                    text = (f"  {timing} {corner} {mode} fails: slack {path['slack']:.1f} ps, from {path['start']} "
                            f"to {path['end']}, joined gates {' '.join(path['gates']) or 'none'}")
                    report.write(text + "\n")
                    if len(lines[timing]["fail"]) <= 20:
                        print(text)
    expected = len(corners) * len(modes)
    if len(results) < expected:
        faults.append(f"{expected - len(results)} of {expected} sessions gave no figures")
    for fault in faults:
        report.write(f"fault: {fault}\n")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    minutes = (time.time() - started) / 60
    summary = (f"{NAME}: {verdict} worst hold ps, joined-input timing: {', '.join(shown) or 'none'}; "
               f"{len(results)} of {expected} sessions, {minutes:.1f} min")
    report.write(summary + "\n")
    report.close()
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
