#!/usr/bin/env python3
"""Hold cells of a stage's DEF by what they finally drive.

Each hold cell (an instance named hold*) is followed through any chain of hold cells to the pins
that the chain drives, and counted once under the units of those pins: an SRAM input counts as
"SRAM:<unit>/<macro>", any other pin as its top unit, a port as PIN. This reads the netlist only,
with no timing, so it serves to compare two databases of the same design stage by stage; the
timed breakdown by clock pair and endpoint class is `make hold-buffers`.
"""

import argparse
import collections
import re
import sys


def read_def(path):
    """Map each hold cell to the (instance, pin) pairs on the net that it drives."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL: {path} has no NETS section")
    drives = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"[;+]", block)[0])
        drivers = [inst for inst, pin in pins if inst.startswith("hold") and pin == "Y"]
        if len(drivers) > 1:
            sys.exit(f"FAIL: a net in {path} has {len(drivers)} hold cell outputs")
        if drivers:
            drives[drivers[0]] = [(inst, pin) for inst, pin in pins if (inst, pin) != (drivers[0], "Y")]
    return drives


def final_sinks(cell, drives, depth=0):
    """Pins that a hold cell drives, through any chain of hold cells."""
    if depth > 50:
        sys.exit(f"FAIL: hold cell chain through {cell} does not end")
    sinks = []
    for inst, pin in drives.get(cell, []):
        if inst in drives:
            sinks += final_sinks(inst, drives, depth + 1)
        else:
            sinks.append((inst, pin))
    return sinks


def sink_class(inst):
    """Unit of a pin's instance, with SRAM macros told apart."""
    name = inst.replace("\\", "")
    if name == "PIN":
        return "PIN"
    parts = name.split("/")
    if "u_macro" in parts:
        return "SRAM:" + "/".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top-level cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+", help="DEF files to count, side by side")
    args = parser.parse_args()
    counts = []
    for path in args.defs:
        drives = read_def(path)
        if not drives:
            sys.exit(f"FAIL: no hold cell found in {path}")
        count = collections.Counter()
        for cell in drives:
            classes = sorted({sink_class(inst) for inst, _ in final_sinks(cell, drives)})
            count[",".join(classes) if classes else "nothing"] += 1
        counts.append(count)
    keys = sorted(set().union(*counts), key=lambda key: -sum(count[key] for count in counts))
    print(f"{'driven':60s} " + " ".join(f"{index + 1:>7d}" for index in range(len(counts))))
    for key in keys:
        print(f"{key[:60]:60s} " + " ".join(f"{count[key]:7d}" for count in counts))
    print(f"{'total':60s} " + " ".join(f"{sum(count.values()):7d}" for count in counts))
    for index, path in enumerate(args.defs):
        print(f"{index + 1}: {path}")


if __name__ == "__main__":
    main()
