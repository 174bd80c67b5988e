#!/usr/bin/env python3
"""Timing triage of full path reports."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff", "tt")
DIVIDED_CLOCKS = ("clk_half", "clk_qtr")
CORE_CLOCK = "clk_core"
MACRO_CELL = re.compile(r"fakeram7_")
SCAN_PINS = ("SI", "SE")
UNIT_DEPTH = 2

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(\S.*?)\s*$")
PIN_ROW = re.compile(r"^([\^v]) (\S+) \(([^()]+)\)$")
HEADER = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description\s*$")
DASHES = re.compile(r"^-+$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
CLOCK_OF = re.compile(r"(?:clocked by|clock) ([^\s()]+)\)$")
FIXED_ROWS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "data arrival time", "data required time",
    "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
    "library recovery time", "library removal time", "clock gating setup time",
    "clock gating hold time", "max_delay", "min_delay",
}
EDGE_ROWS = {"input external delay", "output external delay"}
TOOL_NOTE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")


class ReportError(Exception):
    pass


def scene_of(path):
    """Mode and corner named in a report's path, such as timing/func/SS/hold.rpt."""
    words = [word.lower() for word in re.split(r"[/_.\-]", str(path)) if word]
    modes = [word for word in words if word in MODES]
    corners = [word for word in words if word in CORNERS]
    if modes and corners:
        return f"{modes[-1]} {corners[-1].upper()}"
    return Path(path).name


def unit_of(name):
    """Leading instance names (u_...) of a pin, at most two levels deep."""
    if "/" not in name.replace("\\/", "/"):
        return "ports"
    parts = name.replace("\\/", "/").replace("\\", "").split("/")[:-1]
    unit = []
    for part in parts[:UNIT_DEPTH]:
        if not re.match(r"^u_\w+$", part):
            break
        unit.append(part)
    return "/".join(unit) if unit else "top"


def endpoint_class(path):
    if MACRO_CELL.search(path["end_cell"]):
        return "SRAM input"
    if path["end_cell"] == "out":
        return "port"
    if path["end_pin"].rsplit("/", 1)[-1] in SCAN_PINS:
        return "scan input"
    if path["launch"] == CORE_CLOCK and path["capture"] in DIVIDED_CLOCKS:
        return "clk_core to divided"
    return "other"


def decimals(text):
    return len(text.split(".")[1]) if "." in text else 0


def parse_block(lines, name, first, scale):
    """One path block, from its Startpoint line up to its slack line, and the slack line's index."""
    where = f"{name}:{first + 1}"
    path = {}
    header = []
    index = 0

    # Read the header: start, end, group and type
    while index < len(lines) and not HEADER.match(lines[index]):
        line = lines[index].rstrip("\n")
        if line.strip():
            header.append(line)
        index += 1
    text = " ".join(part.strip() for part in header)
    match = re.match(r"^Startpoint: (\S+)(?: (\(.*?\)))? Endpoint: (\S+)(?: (\(.*?\)))? "
                     r"Path Group: (.+?) Path Type: (max|min)$", text)
    if not match:
        raise ReportError(f"{where}: unreadable path header: {text[:160]}")
    start, start_text, end, end_text, group, kind = match.groups()
    path.update(start=start, end=end, group=group, check="setup" if kind == "max" else "hold")
    if index == len(lines):
        raise ReportError(f"{where}: path from {start} to {end} has no column header")

    # Read the rows
    clocks = []
    edges = []
    pins = []
    arrival = required = slack = None
    slack_text = ""
    arrived = False
    for offset, line in enumerate(lines[index + 1:], index + 1):
        line = line.rstrip("\n")
        if not line.strip() or DASHES.match(line.strip()):
            continue
        row = ROW.match(line)
        if not row:
            raise ReportError(f"{name}:{first + offset + 1}: unparsed row: {line.strip()}")
        values, description = row.groups()
        value = float(values.split()[-1])
        edge = CLOCK_EDGE.match(description)
        pin = PIN_ROW.match(description)
        slack_match = SLACK.match(description)
        bare = description[2:] if description[:2] in ("^ ", "v ") else description
        if edge:
            clocks.append(edge.group(1))
            edges.append((edge.group(1), value * scale))
        elif pin:
            if not arrived:
                pins.append((pin.group(2), pin.group(3)))
        elif slack_match:
            slack = value
            slack_text = values.split()[-1]
            break
        elif bare in FIXED_ROWS and (bare == description or bare in EDGE_ROWS):
            if bare == "data arrival time" and arrival is None:
                arrived = True
                arrival = value
            elif bare == "data required time" and required is None:
                required = value
        else:
            raise ReportError(f"{name}:{first + offset + 1}: unknown row: {line.strip()}")
    if slack is None or arrival is None or required is None or not pins:
        raise ReportError(f"{where}: path from {start} to {end} ends before its slack")

    # Check the slack against arrival and required time
    expected = required - arrival if kind == "max" else arrival - required
    if abs(expected - slack) > 2.5 * 10 ** -decimals(slack_text):
        raise ReportError(f"{where}: slack {slack} of the path to {end} does not match its times")

    # Name the clocks from the descriptions, or else from the clock edges
    launch = CLOCK_OF.search(start_text or "")
    capture = CLOCK_OF.search(end_text or "")
    path["launch"] = launch.group(1) if launch else (clocks[0] if clocks else "none")
    path["capture"] = capture.group(1) if capture else (clocks[-1] if len(clocks) > 1 else "none")
    path["end_pin"], path["end_cell"] = pins[-1]
    path["edges"] = edges
    path["slack"] = slack * scale
    return path, offset


def between_paths(line):
    """Blank lines, empty reports of a clock pair and the timer's warnings may stand between paths."""
    text = line.strip()
    return not text or text == "No paths found." or TOOL_NOTE.match(text)


def read_report(name, scale):
    try:
        with open(name) as report:
            lines = report.readlines()
    except OSError as error:
        raise ReportError(f"cannot read {name}: {error.strerror}")
    if not any(line.strip() for line in lines):
        raise ReportError(f"{name} is empty")

    # Split into path blocks and check the text between them
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    for number, line in enumerate(lines[:starts[0]] if starts else lines, 1):
        if not between_paths(line):
            raise ReportError(f"{name}:{number}: text outside a path: {line.strip()}")
    paths = []
    for position, first in enumerate(starts):
        last = starts[position + 1] if position + 1 < len(starts) else len(lines)
        path, slack_line = parse_block(lines[first:last], name, first, scale)

        # Allow only blank lines and empty pair reports after the slack
        for number in range(first + slack_line + 1, last):
            if not between_paths(lines[number]):
                raise ReportError(f"{name}:{number + 1}: text after the path to {path['end']}: "
                                  f"{lines[number].strip()}")
        paths.append(path)
    if not paths:
        raise ReportError(f"{name} holds no path")
    return paths


def main():
    parser = argparse.ArgumentParser(
        description="Group failing and near-critical paths of OpenSTA full path reports "
        "(report_checks -format full or full_clock_expanded) by mode and corner, check, clock pair, "
        "unit and endpoint class. An endpoint is an SRAM input, a port, a scan input (SI or SE), a "
        "path from clk_core into a divided clock, or other, in that order of precedence. The mode "
        "and corner are read from each report's path.")
    parser.add_argument("reports", nargs="*", help="report files")
    parser.add_argument("--near", type=float, default=50.0,
                        help="slack in ps under which a path counts as near-critical (default 50)")
    parser.add_argument("--unit", choices=("ns", "ps"), default="ns", help="time unit of the reports")
    parser.add_argument("--title", default="Timing triage")
    arguments = parser.parse_args()
    scale = 1000.0 if arguments.unit == "ns" else 1.0

    if not arguments.reports:
        print("FAIL: no report given")
        return 1

    # Read every report, keeping the worst instance of a path seen twice
    found = {}
    try:
        for name in arguments.reports:
            paths = read_report(name, scale)
            scene = scene_of(name)
            print(f"Read {name}: {len(paths)} paths ({scene})")
            for path in paths:
                path["scene"] = scene
                key = (scene, path["check"], path["start"], path["end_pin"])
                if key not in found or path["slack"] < found[key]["slack"]:
                    found[key] = path
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1

    # Group the paths under the limit
    groups = {}
    for path in found.values():
        if path["slack"] >= arguments.near:
            continue
        key = (path["scene"], path["check"], path["launch"], path["capture"], unit_of(path["end_pin"]),
               endpoint_class(path))
        group = groups.setdefault(key, {"paths": 0, "failing": 0, "worst": None})
        group["paths"] += 1
        group["failing"] += path["slack"] < 0
        if group["worst"] is None or path["slack"] < group["worst"]["slack"]:
            group["worst"] = path

    # Print the table, worst first within each mode and corner
    failing = sum(path["slack"] < 0 for path in found.values())
    near = sum(group["paths"] for group in groups.values())
    print(f"\n{arguments.title}: {len(found)} paths, {failing} failing, {near} under {arguments.near:g} ps\n")
    columns = "{:<9} {:<5} {:<9} {:<9} {:<26} {:<20} {:>5} {:>5} {:>9}  {}"
    print(columns.format("scene", "check", "launch", "capture", "unit", "endpoint class", "paths",
                         "fail", "worst ps", "worst endpoint"))
    for key, group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[1]["worst"]["slack"])):
        scene, check, launch, capture, unit, kind = key
        print(columns.format(scene, check, launch, capture, unit, kind, group["paths"], group["failing"],
                             f"{group['worst']['slack']:.1f}", group["worst"]["end_pin"]))
    if not groups:
        print("(no path under the limit)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
