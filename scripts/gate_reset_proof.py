#!/usr/bin/env python3
"""Proof that every clock gate of the RTL is open while its domain's reset is asserted.

The design review's finding R3 (unit clock gates closed during the synchronous
core reset) was fixed by ORing each domain's synchronized reset into its gate's
enable. This check proves that fix on the RTL as Yosys reads it: the design is
flattened, every register is cut into a free input (so the proof holds from any
state, the unknown power-up state included), and for each clock gate a SAT
proof shows that its enable is 1 whenever its domain's reset is 1. Memories and
the kit's clock gate cell are black boxes, and arrays that Yosys keeps as
memories are cut out of each cone; the outputs of all three are free.

Every instance of the kit's clock gate cell must be one of the gates listed
below, with its domain's reset or with the reason why it need not open in
one; a gate that is not listed, a proof that finds a counterexample, a proof
whose result line is missing, or a tool that fails is a FAIL.

Prints 'gate_reset_proof: PASS ...' or 'gate_reset_proof: FAIL ...'.
"""
import argparse
import json
import os
import re
import subprocess
import sys

NAME = "gate_reset_proof"
CELL = "ICGx2_ASAP7_75t_L"
MEMORY = "fakeram_256x128"

# gate instance (flattened, inside wfr_clock_gate) -> the reset net of its domain
GATES = {
    "u_clocks.u_stall_gate": "core_rst",
    "u_clocks.u_lite_gate": "u_clocks.lite_gate_hold",
    "u_solver.u_datapath_gate": "core_rst",
    "u_solver.u_scalar_gate": "core_rst",
    "u_solver.u_g1_gate": "core_rst",
    "u_solver.u_g2_gate": "core_rst",
    "u_solver.u_restrict_gate": "core_rst",
    "u_solver.u_sequencer.u_site_gate": "core_rst",
}

# gates that need not open in a reset, because nothing that they clock takes one
MACROS = ["x0", "x1", "r0", "r1", "p0", "p1", "z0", "z1", "cb", "ce"]
EXEMPT = {f"u_sram_{name}.u_macro_gate": "the macro's clock; a macro has no reset" for name in MACROS}
EXEMPT["u_intake.u_partial_gate"] = "partial sums and second intake stage, registers without reset"
EXEMPT["u_solver.u_coarse_gate"] = "coarse-row buffer, registers without reset"

STUBS = f"""(* blackbox *)
module {CELL} (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module {MEMORY} (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                 input [127:0] w_mask_in, output [127:0] rd_out);
endmodule
"""


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="FILE=COPY: read COPY in place of the design's FILE (for the bad-input run)")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        files = list(design["files"])
        top = design["top"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"can't read {args.design}: {error}")
    for entry in args.replace:
        original, _, copy = entry.partition("=")
        if original not in files or not copy:
            fail(f"--replace {entry}: {original} is not a design file")
        files[files.index(original)] = copy
    for path in files:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    stubs = os.path.join(args.work, "black_boxes.sv")
    with open(stubs, "w") as handle:
        handle.write(STUBS)

    lines = [
        f"read_slang {stubs} {' '.join(files)} --top {top} --ignore-assertions",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        "design -save flat",
        "memory",
    ]
    flat_json = os.path.join(args.work, "flat.json")
    lines.append(f"write_json {flat_json}")
    lines += [
        "design -load flat",
        "expose -evert-dff",
        "opt_clean",
        f"tee -o {os.path.join(args.work, 'cells.txt')} select -list t:{CELL}",
    ]
    for gate, reset in GATES.items():
        enable = f"{gate}.enable_any"
        lines.append(f"log GATE {gate}")
        lines.append(f"select -set cone w:{enable} %ci* t:{MEMORY} %d t:{CELL} %d t:$mem* %d")
        lines.append(f"sat -set {reset} 1 -prove {enable} 1 -show-inputs @cone")
    script = os.path.join(args.work, "proof.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log_path = os.path.join(args.work, "proof.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([args.yosys, "-q", "-l", log_path + ".full", "-s", script],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"Yosys did not finish ({error})")
    if status != 0:
        fail(f"Yosys ended with status {status}, see {log_path}")

    with open(log_path + ".full") as handle:
        text = handle.read()

    # every kit clock gate cell lies in a listed gate
    try:
        with open(os.path.join(args.work, "cells.txt")) as handle:
            cells = [line.strip().split("/", 1)[-1] for line in handle if line.strip()]
    except OSError as error:
        fail(f"no cell list: {error}")
    if not cells:
        fail(f"no {CELL} found in the design")
    listed = {f"{gate}.u_cell" for gate in list(GATES) + list(EXEMPT)}
    unlisted = sorted(set(cells) - listed)
    missing = sorted(listed - set(cells))
    if unlisted:
        fail(f"{len(unlisted)} clock gates with no domain reset listed: {', '.join(unlisted)}")
    if missing:
        fail(f"listed gates not in the design: {', '.join(missing)}")

    # An exempt gate must clock no register that the core reset clears, and
    # the site gate, whose registers take it, shows that the search finds them.
    checked = list(EXEMPT) + [gate for gate in GATES if gate.endswith("u_site_gate")]
    try:
        with open(flat_json) as handle:
            module = json.load(handle)["modules"][top]
    except (OSError, KeyError, ValueError) as error:
        fail(f"can't read the flattened design {flat_json}: {error}")
    nets = {name: entry["bits"] for name, entry in module["netnames"].items()}
    if nets.get("core_rst", [None])[0] is None:
        fail("no core_rst in the flattened design")
    reset_bit = nets["core_rst"][0]
    drivers = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell

    def reaches_reset(bits):
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit == reset_bit:
                return True
            if bit in seen:
                continue
            seen.add(bit)
            cell = drivers.get(bit)
            if cell is None or "dff" in cell["type"] or not cell["type"].startswith("$"):
                continue
            directions = cell.get("port_directions", {})
            for port, inputs in cell["connections"].items():
                if directions.get(port) == "input":
                    stack.extend(b for b in inputs if isinstance(b, int))
        return False

    clocked_with_reset = {}
    for gate in checked:
        gclk = nets.get(f"{gate}.gclk")
        if not gclk:
            fail(f"no clock output {gate}.gclk in the flattened design")
        registers = 0
        with_reset = 0
        for cell in module["cells"].values():
            if "dff" not in cell["type"] or cell["connections"].get("CLK") != gclk:
                continue
            for bit in cell["connections"]["D"]:
                registers += 1
                if reaches_reset([bit]):
                    with_reset += 1
        clocked_with_reset[gate] = (registers, with_reset)
    control = [gate for gate in checked if gate not in EXEMPT]
    if not control or any(clocked_with_reset[gate][1] == 0 for gate in control):
        fail(f"the search found no register with the core reset behind {', '.join(control) or 'the site gate'}")
    reset_behind = [f"{gate} ({clocked_with_reset[gate][1]} of {clocked_with_reset[gate][0]} registers)"
                    for gate in EXEMPT if clocked_with_reset[gate][1] > 0]
    if reset_behind:
        fail(f"gates listed as needing no reset clock registers with the core reset: {', '.join(reset_behind)}")

    # one result for each gate, in order
    sections = re.split(r"^GATE (\S+)$", text, flags=re.M)
    results = {}
    for index in range(1, len(sections), 2):
        gate = sections[index]
        body = sections[index + 1]
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)", body)
        if len(verdicts) != 1:
            results[gate] = "no result"
        elif "SUCCESS" in verdicts[0]:
            results[gate] = "proved"
        else:
            results[gate] = "counterexample"

    report = os.path.join(args.work, "report.txt")
    with open(report, "w") as handle:
        for gate, reset in GATES.items():
            handle.write(f"{gate}: enable while {reset} is 1: {results.get(gate, 'not run')}\n")
        for gate, reason in EXEMPT.items():
            registers, with_reset = clocked_with_reset[gate]
            handle.write(f"{gate}: not required to open in a reset: {reason}; "
                         f"{registers} registers on its clock, {with_reset} with the core reset\n")

    bad = [f"{gate} ({results.get(gate, 'not run')})" for gate in GATES if results.get(gate) != "proved"]
    if bad:
        fail(f"{len(bad)} of {len(GATES)} clock gates not proved open in their domain's reset: "
             f"{', '.join(bad)}; see {report}")
    control_figure = ", ".join(f"{gate} {clocked_with_reset[gate][1]} of {clocked_with_reset[gate][0]}"
                               for gate in control)
    print(f"{NAME}: PASS {len(GATES)} of {len(GATES)} clock gates proved open while their domain's "
          f"reset is asserted, from any register state; {len(EXEMPT)} gates clock no register with the core "
          f"reset (found behind {control_figure}; listed in {report})")


if __name__ == "__main__":
    main()
