#!/usr/bin/env python3
"""Lists the worst setup and hold paths of a sign-off run with the clock arrival at both registers."""

import argparse
import os
import re
import sys

NAME = "worst_paths"
# the sign-off writes its reports with set_cmd_units -time ns
PS_PER_UNIT = 1000.0
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCKED_BY = re.compile(r"clocked by (\S+)\)")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
PIN = re.compile(r"^(\S+)/(\S+)(?: \((\S+)\))?$")
# ASAP7 clock gates, behind the RTL's wrapper instance u_cell
CLOCK_GATE = re.compile(r"^ICG")
DELAY_LIMITS = {"max_delay", "min_delay"}
AGGREGATE = re.compile(r"^clock network delay \((ideal|propagated)\)$")


class Fault(Exception):
    pass


class Line:
    def __init__(self, text):
        tokens = text.split()
        values = []
        while tokens and NUMBER.match(tokens[0]):
            values.append(float(tokens.pop(0)))
        if tokens and tokens[0] in ("^", "v"):
            tokens.pop(0)
        self.values = values
        self.text = " ".join(tokens)

    @property
    def time(self):
        return self.values[-1]

    @property
    def delay(self):
        return self.values[-2] if len(self.values) >= 2 else 0.0


class Path:
    def __init__(self, report, first_line):
        self.report = report
        self.first_line = first_line
        self.start = self.end = self.group = self.kind = None
        self.start_note = self.end_note = ""
        self.lines = []

    def where(self):
        return f"{self.report}:{self.first_line}"

    @property
    def start_is_port(self):
        return "input port" in self.start_note

    @property
    def end_is_port(self):
        return "output port" in self.end_note

    def clock_of(self, note):
        match = CLOCKED_BY.search(note)
        return match.group(1) if match else None


def split_blocks(path):
    if not os.path.isfile(path):
        raise Fault(f"no report {path}")
    with open(path) as handle:
        text = handle.read().splitlines()

    blocks = []
    header_field = None
    for number, raw in enumerate(text, 1):
        line = raw.strip()
        if line.startswith("Startpoint:"):
            words = line.split(None, 2)
            blocks.append(Path(path, number))
            blocks[-1].start = words[1] if len(words) > 1 else None
            blocks[-1].start_note = words[2] if len(words) > 2 else ""
            header_field = "start"
            continue
        if not line:
            continue
        if not blocks:
            raise Fault(f"{path}:{number}: text before the first path: {line}")
        block = blocks[-1]
        if line.startswith("Endpoint:"):
            words = line.split(None, 2)
            block.end = words[1] if len(words) > 1 else None
            block.end_note = words[2] if len(words) > 2 else ""
            header_field = "end"
        elif line.startswith("(") and header_field in ("start", "end"):
            if header_field == "start":
                block.start_note = line
            else:
                block.end_note = line
        elif line.startswith("Path Group:"):
            block.group = line.split(":", 1)[1].strip()
            header_field = None
        elif line.startswith("Path Type:"):
            block.kind = line.split(":", 1)[1].strip()
            header_field = None
        elif line.endswith("Description") or set(line) == {"-"}:
            header_field = None
        elif NUMBER.match(line.split()[0]):
            block.lines.append(Line(line))
            header_field = None
        else:
            raise Fault(f"{path}:{number}: line not understood: {line}")
    if not blocks:
        raise Fault(f"{path} holds no path")
    return blocks


def clock_arrival(path, lines, register, launch):
    """Latency from the clock edge to the register's clock pin, in report units, with the last clock gate."""
    edge = None
    for index, line in enumerate(lines):
        if CLOCK_EDGE.match(line.text):
            edge = index
            break
    if edge is None:
        raise Fault(f"{path.where()}: no clock edge before {register}")

    source = 0.0
    first = edge + 1
    if first < len(lines) and lines[first].text == "clock source latency":
        source = lines[first].delay
        first += 1

    kind = "expanded"
    gate = None
    for index, line in enumerate(lines[first:], first):
        match = PIN.match(line.text)
        if AGGREGATE.match(line.text):
            kind = AGGREGATE.match(line.text).group(1)
        elif match and match.group(1) == register:
            # on the launch side the clock pin is followed by the register's own output
            following = PIN.match(lines[index + 1].text) if launch and index + 1 < len(lines) else None
            if launch and not (following and following.group(1) == register):
                raise Fault(f"{path.where()}: no clock pin of {register} before its output")
            # Times are measured from the first tree line and not from the edge,
            # because the report starts a reference pin's tree at zero when its
            # edge is late.
            base = lines[first].time - lines[first].delay
            return line.time - base + source, kind, gate
        elif match and match.group(3) and CLOCK_GATE.match(match.group(3)):
            gate = re.sub(r"\.u_cell$", "", match.group(1))
    raise Fault(f"{path.where()}: no clock pin of {register} in the clock path")


def read_path(path, expected_kind):
    for field, value in (("Startpoint", path.start), ("Endpoint", path.end),
                         ("Path Group", path.group), ("Path Type", path.kind)):
        if not value:
            raise Fault(f"{path.where()}: no {field}")
    if path.kind != expected_kind:
        raise Fault(f"{path.where()}: path type {path.kind}, expected {expected_kind}")

    slacks = [line for line in path.lines if SLACK.match(line.text)]
    if len(slacks) != 1 or len(slacks[0].values) != 1:
        raise Fault(f"{path.where()}: {len(slacks)} slack lines, expected one")
    path.slack = slacks[0].time

    arrivals = [line for line in path.lines if line.text == "data arrival time"]
    requireds = [line for line in path.lines if line.text == "data required time"]
    if not arrivals or not requireds:
        raise Fault(f"{path.where()}: no data arrival or required time")
    arrival = arrivals[0].time
    required = requireds[0].time
    margin = required - arrival if expected_kind == "max" else arrival - required
    if abs(margin - path.slack) > 0.00015:
        raise Fault(f"{path.where()}: slack {path.slack:.4f} does not follow from arrival "
                    f"{arrival:.4f} and required {required:.4f}")

    split = path.lines.index(arrivals[0])
    launch_lines = path.lines[:split]
    capture_lines = path.lines[split + 1:]

    path.launch_clock = path.clock_of(path.start_note)
    path.capture_clock = path.clock_of(path.end_note)
    path.launch = path.capture = None
    if not path.start_is_port:
        path.launch = clock_arrival(path, launch_lines, path.start, True)
    credits = [line.delay for line in capture_lines if line.text == "clock reconvergence pessimism"]
    path.credit = abs(credits[0]) if credits else None

    texts = {line.text for line in capture_lines}
    if path.end_is_port:
        pass
    elif not any(CLOCK_EDGE.match(text) for text in texts) and texts & DELAY_LIMITS:
        # set_max_delay and set_min_delay from an unclocked port time the end against the limit alone
        path.capture = (texts & DELAY_LIMITS).pop()
    else:
        path.capture = clock_arrival(path, capture_lines, path.end, False)
    return path


def rank(paths, count, report):
    by_group = {}
    for path in paths:
        by_group.setdefault(path.group, []).append(path)
    shown = max(len(group) for group in by_group.values())

    ordered = sorted(paths, key=lambda path: path.slack)

    # a group shorter than the fullest is complete, and a ranking past a full group's last path fails
    cut = min(group[-1].slack for group in by_group.values() if len(group) == shown)
    if len(ordered) < count or ordered[count - 1].slack > cut:
        raise Fault(f"{report} shows at most {shown} paths per group, which ranks "
                    f"{sum(1 for path in ordered if path.slack <= cut)} paths for certain, not {count}")
    return ordered[:count], by_group, shown


def picoseconds(value):
    return f"{value * PS_PER_UNIT:.1f}"


def arrival_cell(arrival):
    if arrival is None:
        return "port"
    if isinstance(arrival, str):
        return f"none ({arrival})"
    value, kind, gate = arrival
    cell = picoseconds(value)
    if kind != "expanded":
        cell += f" ({kind})"
    if gate:
        cell += f" ``{gate}``"
    return cell


def group_cell(path):
    launch = path.launch_clock or "unclocked"
    capture = path.capture_clock or "unclocked"
    if launch == capture == path.group:
        return path.group
    return f"{path.group}, {launch} to {capture}"


def table(title, rows, paths, by_group, shown, count, report_name):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ["Rank", "Slack (ps)", "Start", "Launch clock arrival (ps)", "End",
              "Capture clock arrival (ps)", "Reconvergence credit (ps)", "Group"]
    body = [header]
    for number, path in enumerate(rows, 1):
        body.append([str(number), picoseconds(path.slack), f"``{path.start}``", arrival_cell(path.launch),
                     f"``{path.end}``", arrival_cell(path.capture),
                     "none" if path.credit is None else picoseconds(path.credit), group_cell(path)])
    for row in body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")

    groups = ", ".join(f"{name} {len(group)}" for name, group in by_group.items())
    endpoints = ", one for each endpoint" if len({path.end for path in paths}) == len(paths) else ""
    lines.append(f"The report ``{report_name}`` holds {len(paths)} paths, at most {shown} in a group "
                 f"({groups}){endpoints}.")
    kinds = {arrival[1] for path in paths for arrival in (path.launch, path.capture) if isinstance(arrival, tuple)}
    if kinds == {"expanded"}:
        lines.append("Every clock arrival is read from the expanded clock tree at the register's clock pin, "
                     "and the last clock gate on the way is named after it.")
    else:
        lines.append("Some clock arrivals come from an ideal or aggregated clock network delay and not "
                     "from the expanded tree, so they do not tell the clock branch.")
    lines.append("Launch and capture arrivals are each timed late or early as the check needs, so their "
                 "difference overstates the skew by the reconvergence credit.")
    registered = sum(1 for path in paths if not path.start_is_port and not path.end_is_port)
    if registered < count:
        lines.append(f"It holds {registered} paths from register to register, fewer than {count}.")
    ports = sum(1 for path in rows if path.start_is_port or path.end_is_port)
    if ports:
        lines.append(f"{ports} of the {len(rows)} rows start or end at a port.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.count < 1:
            raise Fault(f"count {args.count}")
        document = [f"Worst paths of the sign-off in ``{args.signoff}``, mode {args.mode}, "
                    f"slack and clock arrivals in ps.", ""]
        summary = []
        for check, corner, kind in (("setup", args.setup_corner, "max"), ("hold", args.hold_corner, "min")):
            report_name = os.path.join("timing", args.mode, corner, f"{check}.rpt")
            report = os.path.join(args.signoff, report_name)
            paths = [read_path(path, kind) for path in split_blocks(report)]
            rows, by_group, shown = rank(paths, args.count, report)
            title = f"{args.count} worst {check} paths at {corner}, mode {args.mode}"
            document += table(title, rows, paths, by_group, shown, args.count, report_name)
            summary.append(f"{check} {corner} worst {picoseconds(rows[0].slack)} ps")
    except Fault as fault:
        print(f"{NAME}: FAIL {fault}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(document))
    print("\n".join(document))
    print(f"{NAME}: PASS {', '.join(summary)}, {args.count} paths each in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
