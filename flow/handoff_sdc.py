#!/usr/bin/env python3
"""Hand-off constraints of one mode and corner, with the port budgets resolved."""

import argparse
import os
import re
import sys

HELPER = re.compile(r"^source\s+\S*/sdc\.tcl$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.+)$")
SETTING = re.compile(r"^set\s+(\w+)\s+\[expr\s+\{\[info\s+exists\s+::env\((\w+)\)\]\s*\?\s*\$::env\(\2\)\s*:\s*"
                     r"(-?[\d.]+)\}\]$")


class ResolveError(Exception):
    pass


def statements(text):
    """Yield each SDC statement as its list of lines, joining backslash continuations."""
    lines = []
    for line in text.splitlines():
        lines.append(line)
        if not line.rstrip().endswith("\\"):
            yield lines
            lines = []
    if lines:
        yield lines


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2:
                raise ResolveError(f"{path}: unreadable line '{line.strip()}'")
            arrivals[words[0]] = float(words[1])
    if not arrivals:
        raise ResolveError(f"{path}: no clock arrivals")
    return arrivals


def resolution_note(clocks, arrivals, corner):
    listed = ", ".join(f"{clock} {arrivals[clock]:.2f} ps" for clock in clocks)
    return [
        "# Resolve the budgets at the clock pins",
        "# Each budget counts from its clock's mean arrival at the registers, measured on this layout with",
        "# the mode's driving cell on the clock pin. Every input delay below is its budget plus that",
        "# arrival, and every output delay its budget minus it, so the delays count from the clock's edge",
        "# at the pin.",
        f"# Mean clock arrivals at {corner}: {listed}",
    ]


def resolve(text, arrivals, corner, keep_driving_cells):
    references = {}
    for line in text.splitlines():
        match = REFERENCE.match(line.strip())
        if match:
            references[match.group(1)] = match.group(2)
    missing = sorted(set(references.values()) - set(arrivals))
    if missing:
        raise ResolveError(f"no arrival for {', '.join(missing)}")
    clocks = list(dict.fromkeys(references.values()))

    kept = []
    resolved = 0
    dropped = 0
    helper_seen = False
    for statement in statements(text):
        joined = " ".join(line.rstrip("\\").strip() for line in statement).strip()
        command = joined.split()[0] if joined else ""

        # Replace the helper with the note on the arrivals
        if HELPER.match(joined):
            if helper_seen:
                raise ResolveError("the helper is sourced twice")
            helper_seen = True
            kept.extend(resolution_note(clocks, arrivals, corner))
            continue
        if command == "source":
            raise ResolveError(f"'{joined}' sources a file that the hand-off does not carry")

        if REFERENCE.match(joined):
            continue

        # Resolve a setting from the environment, as a speed grade's clk_core period, to its value here
        match = SETTING.match(joined)
        if match:
            name, variable, default = match.groups()
            kept.append(f"set {name} {os.environ.get(variable, default)}")
            continue
        if not joined.startswith("#") and "::env(" in joined:
            raise ResolveError(f"'{joined}' reads the environment in a form that this script does not resolve")

        if command == "set_driving_cell" and not keep_driving_cells:
            dropped += 1
            continue

        # Resolve each budget against its clock's arrival
        match = DELAY.match(joined)
        if match:
            command, name, side, value, objects = match.groups()
            if name not in references:
                raise ResolveError(f"'{joined}' names ${name}, which is no clock reference")
            clock = references[name]
            arrival = arrivals[clock]
            delay = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
            kept.append(f"{command} -clock {clock} {side} {delay:.2f} {objects}")
            resolved += 1
            continue

        if not joined.startswith("#") and re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$", joined):
            raise ResolveError(f"'{joined}' uses the helper in a form that this script does not resolve")
        kept.extend(statement)

    if not helper_seen or resolved == 0:
        raise ResolveError("no port budget counts from a mean clock arrival")
    if not keep_driving_cells and dropped == 0:
        raise ResolveError("no set_driving_cell line to drop")
    return kept, resolved, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--arrivals", required=True, help="mean arrival of each clock in ps, one 'clock value' a line")
    parser.add_argument("--corner", required=True, help="the corner's name, as the note gives it")
    parser.add_argument("--output", required=True, help="the hand-off constraints to write")
    parser.add_argument("--without-driving-cells", action="store_true",
                        help="drop set_driving_cell, as the timing model needs")
    arguments = parser.parse_args()

    try:
        with open(arguments.sdc) as source:
            text = source.read()
        arrivals = read_arrivals(arguments.arrivals)
        kept, resolved, dropped = resolve(text, arrivals, arguments.corner, not arguments.without_driving_cells)
    except (OSError, ValueError, ResolveError) as error:
        print(f"handoff_sdc: {arguments.sdc}: {error}", file=sys.stderr)
        return 1

    # Write the title line first, then the rest as it stands
    title, body = kept[0], kept[1:]
    extra = ", without set_driving_cell" if arguments.without_driving_cells else ""
    with open(arguments.output, "w") as output:
        output.write(f"{title}\n")
        output.write(f"# Generated by flow/handoff_sdc.py from {arguments.sdc} for {arguments.corner}{extra}\n")
        output.write("\n".join(body) + "\n")
    print(f"handoff_sdc: {arguments.output}: {resolved} port delays resolved at {arguments.corner}"
          + (f", {dropped} set_driving_cell dropped" if dropped else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
