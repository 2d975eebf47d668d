#!/usr/bin/env python3
"""Liberty views of the block, used as the top level uses them, against flat timing.

Each corner's view is read as the only cell of a small wrapper. With zero
delay at every port, its setup, hold and clock-to-output at each port must
agree with the flat netlist and its parasitics within the tolerance. With the
port delays of the functional constraints, counted from the clock arrival of
their reference register, every port path through the view must have slack
of zero or more.

The views are written with each input of a gate timed alone, as flat timing
does. Timed as switching together, two inputs of one gate on the same net
made the views ask for up to 17.5 ps more hold than flat at SS. The
comparison can allow such inputs more hold by JOINT_ALLOWANCE, which is zero.
"""

import argparse
import os
import re
import subprocess
import sys

NAME = "liberty_views"
TOLERANCE = 5.0
JOINT_ALLOWANCE = 0.0
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_liberty_views.tcl")
# Asynchronous inputs, bounded by a maximum delay into their synchronizer
# rather than timed as port paths, and left out of the comparison.
UNCLOCKED = {"rst_n", "lite_rst_n"}


def fail(message):
    print(f"{NAME}: {message}", file=sys.stderr)
    print(f"{NAME}: FAIL not run")
    sys.exit(1)


def corner_files(items, label):
    found = {}
    for item in items:
        corner, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            fail(f"no {label} file for '{item}'")
        found[corner] = path
    return found


def sdc_commands(path):
    commands = []
    current = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not current and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                current += line[:-1] + " "
                continue
            commands.append(current + line)
            current = ""
    return commands


def port_delays(commands):
    """{port: {"kind": input/output, "clock": name, "reference": pin, "max": ps, "min": ps}}"""
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+-(min|max)"
                         r".*?(?:-reference_pin \[get_pins \{(\S+)\}\])?\s+\[get_ports \{(\S+)\}\]\s*$")
    for command in commands:
        found = pattern.match(command)
        if not found:
            if command.startswith(("set_input_delay", "set_output_delay")):
                fail(f"port delay not understood: {command[:120]}")
            continue
        kind, value, clock, side, reference, port = found.groups()
        entry = delays.setdefault(port, {"kind": kind, "clock": clock, "reference": reference})
        entry[side] = float(value)
    return delays


def write_constraints(commands, path, model):
    dropped = ("set_input_delay", "set_output_delay")
    with open(path, "w") as handle:
        for command in commands:
            if command.startswith(dropped):
                continue
            if model and ("get_pins" in command or "get_lib_cells" in command or "lite_clk" in command):
                continue
            handle.write(command + "\n")


def write_wrapper(netlist, path):
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("input", "output", "inout"):
                declarations.append(line.strip())
            elif declarations and words and words[0] not in ("input", "output", "inout"):
                break
    names = [re.sub(r"[;\s]", "", declaration.split()[-1]) for declaration in declarations]
    if not names:
        fail(f"no ports found in {netlist}")
    with open(path, "w") as handle:
        handle.write("module huntsman_wfr_wrapper (%s);\n" % ", ".join(names))
        for declaration in declarations:
            handle.write("  %s\n" % declaration)
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  huntsman_wfr u_block (\n    {connections});\n")
        handle.write("endmodule\n")
    return names


def run_sessions(sessions, work):
    running = []
    for label, environment in sessions:
        log = open(os.path.join(work, f"{label}.log"), "w")
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", SESSION_SCRIPT],
                                   env=dict(os.environ, **environment), stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        running.append((label, process, log))
    failed = []
    for label, process, log in running:
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "a time-out"
        log.close()
        if status != 0:
            failed.append(f"{label} session ended with {status}, see {work}/{label}.log")
    if failed:
        fail("; ".join(failed))


def read_table(path):
    table = {}
    references = {}
    budget = {}
    joints = {}
    if not os.path.isfile(path):
        fail(f"no results in {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "reference":
                references[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "worst":
                budget[words[2]] = float(words[3])
            elif words[0] == "zero":
                table[(words[1], words[2], words[3])] = float(words[4])
            elif words[0] == "joint":
                joints[words[1]] = words[2]
    return table, references, budget, joints


def write_budgets(delays, references, path):
    """Port delays counted from the reference register's clock arrival, as plain numbers."""
    with open(path, "w") as handle:
        for port, entry in sorted(delays.items()):
            if entry["clock"] not in references:
                fail(f"no reference arrival for {entry['clock']}")
            early, late = references[entry["clock"]]
            for side, arrival in (("max", late), ("min", early)):
                value = entry[side] + arrival if entry["kind"] == "input" else entry[side] - arrival
                handle.write(f"set_{entry['kind']}_delay {value:.2f} -{side} -clock core_clk [get_ports {{{port}}}]\n")
        # The AXI4-Lite ports change and are sampled only at every second core
        # edge, marked by lite_phase, so the top times them over two core periods.
        lite_inputs = [port for port, entry in delays.items() if entry["clock"] == "lite_clk" and entry["kind"] == "input"]
        lite_outputs = [port for port, entry in delays.items() if entry["clock"] == "lite_clk" and entry["kind"] == "output"]
        for option, ports in (("-from", lite_inputs), ("-to", lite_outputs)):
            if ports:
                names = " ".join(sorted(ports))
                handle.write(f"set_multicycle_path 2 -setup {option} [get_ports {{{names}}}]\n")
                handle.write(f"set_multicycle_path 1 -hold {option} [get_ports {{{names}}}]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", default=[], help="CORNER=Liberty view")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=parasitics")
    parser.add_argument("--netlist", required=True, help="netlist of the final layout")
    parser.add_argument("--sdc", required=True, help="functional constraints as written from the layout")
    parser.add_argument("--work", default=f"build/checks/{NAME}")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps")
    args = parser.parse_args()

    models = corner_files(args.model, "Liberty")
    parasitics = corner_files(args.spef, "SPEF")
    for path in (args.netlist, args.sdc):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not models or set(models) != set(parasitics):
        fail(f"corners of the views {sorted(models)} and parasitics {sorted(parasitics)} differ")
    os.makedirs(args.work, exist_ok=True)

    commands = sdc_commands(args.sdc)
    delays = port_delays(commands)
    if not delays:
        fail(f"no port delays in {args.sdc}")
    references = {}
    for entry in delays.values():
        if entry["reference"] is None:
            fail(f"a port delay of {args.sdc} has no reference register")
        references.setdefault(entry["clock"], entry["reference"])
    flat_sdc = os.path.join(args.work, "flat.sdc")
    model_sdc = os.path.join(args.work, "model.sdc")
    write_constraints(commands, flat_sdc, model=False)
    write_constraints(commands, model_sdc, model=True)
    wrapper = os.path.join(args.work, "wrapper.v")
    write_wrapper(args.netlist, wrapper)

    # flat timing at every corner
    sessions = []
    for corner in sorted(models):
        sessions.append((f"flat_{corner}", {
            "LIBERTY_SESSION": "flat", "LIBERTY_CORNER": corner, "LIBERTY_NETLIST": args.netlist,
            "LIBERTY_SPEF": parasitics[corner], "LIBERTY_SDC": flat_sdc,
            "LIBERTY_OUT": os.path.join(args.work, f"flat_{corner}.txt"), "RESULTS_DIR": args.work,
            "LIBERTY_JOINT_WINDOW": str(args.tolerance + JOINT_ALLOWANCE),
            "LIBERTY_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(references.items()))}))
    run_sessions(sessions, args.work)

    # the views in the wrapper
    sessions = []
    flat = {}
    for corner in sorted(models):
        flat[corner] = read_table(os.path.join(args.work, f"flat_{corner}.txt"))
        budgets = os.path.join(args.work, f"budgets_{corner}.sdc")
        write_budgets(delays, flat[corner][1], budgets)
        sessions.append((f"model_{corner}", {
            "LIBERTY_SESSION": "model", "LIBERTY_CORNER": corner, "LIBERTY_MODEL": models[corner],
            "LIBERTY_WRAPPER": wrapper, "LIBERTY_SDC": model_sdc, "LIBERTY_BUDGETS": budgets,
            "LIBERTY_OUT": os.path.join(args.work, f"model_{corner}.txt"), "RESULTS_DIR": args.work}))
    run_sessions(sessions, args.work)

    # comparison
    categories = {("input", "max"): "setup", ("input", "min"): "hold",
                  ("output", "max"): "late clock-to-output", ("output", "min"): "early clock-to-output"}
    faults = []
    figures = []
    report = open(os.path.join(args.work, "comparison.txt"), "w")
    report.write(f"slack with zero port delays, model less flat, ps; tolerance {args.tolerance:.1f} ps\n")
    for corner in sorted(models):
        flat_table, references_found, _, joints = flat[corner]
        model_table, _, budget, _ = read_table(os.path.join(args.work, f"model_{corner}.txt"))
        for clock, (early, late) in sorted(references_found.items()):
            report.write(f"{corner}: {clock} budgets count from {early:.1f} to {late:.1f} ps at {references[clock]}\n")
        worst = {}
        joint_hold = []
        for key, flat_slack in sorted(flat_table.items()):
            kind, port, side = key
            if port in UNCLOCKED:
                continue
            if key not in model_table:
                faults.append(f"{corner}: {kind} {port} is timed flat but has no {categories[(kind, side)]} arc in the view")
                continue
            difference = model_table[key] - flat_slack
            category = categories[(kind, side)]
            joint = category == "hold" and port in joints
            report.write(f"{corner} {kind:6} {port:20} {side} flat {flat_slack:8.2f} model {model_table[key]:8.2f}"
                         f" difference {difference:6.2f}" + (f" joint inputs at {joints[port]}" if joint else "") + "\n")
            if joint and -(args.tolerance + JOINT_ALLOWANCE) <= difference < -args.tolerance:
                joint_hold.append((difference, port))
                continue
            if category not in worst or abs(difference) > abs(worst[category][0]):
                worst[category] = (difference, port)
        for key in sorted(set(model_table) - set(flat_table)):
            faults.append(f"{corner}: the view has an arc at {key[1]} that flat timing does not have")
        for category, (difference, port) in sorted(worst.items()):
            report.write(f"{corner}: {category} differs by at most {difference:.2f} ps ({port})\n")
            if abs(difference) > args.tolerance:
                faults.append(f"{corner}: {category} at {port} differs by {difference:.1f} ps")
        largest = max((abs(value[0]) for value in worst.values()), default=None)
        if largest is None:
            faults.append(f"{corner}: no port compared")
            largest = float("nan")
        for side in ("max", "min"):
            if side not in budget:
                faults.append(f"{corner}: no budget slack ({side})")
            elif budget[side] < 0:
                faults.append(f"{corner}: budgets missed, {'setup' if side == 'max' else 'hold'} slack {budget[side]:.1f} ps")
        joint_text = ""
        if joint_hold:
            difference, port = min(joint_hold)
            report.write(f"{corner}: {len(joint_hold)} ports behind joint inputs ask up to {-difference:.2f} ps more hold"
                         f" ({port}), allowed up to {args.tolerance + JOINT_ALLOWANCE:.1f} ps, because the views'"
                         f" writer times two inputs of one gate on one net as switching together\n")
            joint_text = f", {len(joint_hold)} ports up to {-difference:.1f} ps more hold behind joint inputs"
        figures.append(f"{corner} within {largest:.1f} ps of flat{joint_text}, budget slack setup"
                       f" {budget.get('max', float('nan')):.1f} hold {budget.get('min', float('nan')):.1f} ps")
    for fault in faults:
        report.write(f"fault: {fault}\n")
    report.close()

    verdict = "FAIL" if faults else "PASS"
    summary = f"{NAME}: {verdict} " + ", ".join(figures) + f" (tolerance {args.tolerance:.0f} ps)"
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
