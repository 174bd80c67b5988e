#!/usr/bin/env python3
"""Hold budget of a routed layout."""

import argparse
import math
import os
import pathlib
import re
import sys

from capture_hold import read_table

HOLD_CELLS_LIMIT = 900
CAPTURE_RATIO_LIMIT = 1.5
SCENES = ("func_ff", "shift_ff")
SCENE_FIELDS = ("paths", "untimed", "in_need", "cells", "delay_ps", "need_ps")


def hold_cells(path):
    """Hold cells of a DEF: the components that the flow's hold repairs name hold*."""
    count = 0
    inside = False
    ended = False
    try:
        lines = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    with lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                ended = True
                break
            elif inside and line.lstrip().startswith("- "):
                if line.split()[1].startswith("hold"):
                    count += 1
    if not ended:
        sys.exit(f"FAIL: {path} has no whole COMPONENTS section")
    return count


def capture_stage(path, margin):
    """Hold-cell delay and need of the capture stage in one scene, each path (endpoint) once.

    A path is a capture register's input from its west port, or one sample-buffer pin that capture
    registers write, with the worst of those writes. Its need is the delay that it lacks, with its
    hold cells taken out, to reach the margin. An input that a hold false path leaves untimed needs
    nothing in the scene."""
    _, registers = read_table(path)
    untimed = 0
    paths = []
    writes = {}
    for register in registers.values():
        if register["input_timed"]:
            cells = register["input_cells"]
            paths.append((margin - (register["input_slack"] - sum(cells.values())), cells))
        else:
            untimed += 1
        for pin, write in register["writes"].items():
            shortfall, cells = writes.get(pin, (-math.inf, {}))
            writes[pin] = (max(shortfall, margin - write["natural"]), {**cells, **write["cells"]})
    paths += writes.values()
    cells = {cell: delay for _, path_cells in paths for cell, delay in path_cells.items()}
    needs = [max(0.0, shortfall) for shortfall, _ in paths]
    return {
        "paths": len(paths) + untimed,
        "untimed": untimed,
        "in_need": sum(need > 0 for need in needs),
        "cells": len(cells),
        "delay_ps": sum(cells.values()),
        "need_ps": sum(needs),
    }


def measure(args):
    tables = {}
    for path in args.tables:
        match = re.fullmatch(r"capture_(func_ff|shift_ff)\.txt", pathlib.Path(path).name)
        if not match:
            sys.exit(f"FAIL: {path} is not named capture_func_ff.txt or capture_shift_ff.txt")
        tables[match.group(1)] = path
    absent = [scene for scene in SCENES if scene not in tables]
    if absent:
        sys.exit(f"FAIL: no capture table of {', '.join(absent)}")

    # Count the hold cells
    print(f"Counting hold cells in {args.def_file}")
    count = hold_cells(args.def_file)
    print(f"  {count} hold cells")

    # Sum the capture stage at FF in each mode
    figures = {}
    for scene in SCENES:
        print(f"Reading {tables[scene]}")
        figures[scene] = capture_stage(tables[scene], args.margin)
        row = figures[scene]
        print(f"  {row['paths']} paths, {row['in_need']} in need, {row['cells']} hold cells, "
              f"{row['delay_ps']:.1f} ps of hold delay against a need of {row['need_ps']:.1f} ps")

    # Name the layout from the project's root where it lies below it
    layout = os.path.abspath(args.def_file)
    if layout.startswith(os.getcwd() + os.sep):
        layout = os.path.relpath(layout)
    else:
        layout = os.path.basename(layout)
    with open(args.output, "w") as out:
        out.write("# Hold budget figures, written by scripts/hold_budget.py measure\n")
        out.write(f"layout {layout}\n")
        out.write(f"margin_ps {args.margin:g}\n")
        out.write(f"hold_cells {count}\n")
        for scene in SCENES:
            row = figures[scene]
            out.write(f"scene {scene} " + " ".join(
                f"{field} {row[field]:.2f}" if field.endswith("_ps") else f"{field} {row[field]}"
                for field in SCENE_FIELDS) + "\n")
    print(f"Wrote {args.output}")


def read_figures(path):
    figures = {}
    try:
        lines = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    with lines:
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "scene" and len(words) == 2 + 2 * len(SCENE_FIELDS) and words[1] in SCENES \
                    and tuple(words[2::2]) == SCENE_FIELDS:
                key, value = words[1], {}
                for field, text in zip(SCENE_FIELDS, words[3::2]):
                    try:
                        value[field] = float(text)
                    except ValueError:
                        sys.exit(f"FAIL: {where}: cannot read '{line.strip()}'")
            elif words[0] in ("layout", "margin_ps", "hold_cells") and len(words) == 2:
                key, value = words
                if key == "hold_cells" and not value.isdigit():
                    sys.exit(f"FAIL: {where}: cannot read '{line.strip()}'")
            else:
                sys.exit(f"FAIL: {where}: cannot read '{line.strip()}'")
            if key in figures:
                sys.exit(f"FAIL: {where}: {key} is given twice")
            figures[key] = value
    absent = [key for key in ("layout", "margin_ps", "hold_cells") + SCENES if key not in figures]
    if absent:
        sys.exit(f"FAIL: {path} lacks {', '.join(absent)}")
    return figures


def ratio(row):
    if row["need_ps"] > 0:
        return row["delay_ps"] / row["need_ps"]
    return math.inf if row["delay_ps"] > 0 else 0.0


def judge(args):
    print(f"Reading {args.figures}")
    figures = read_figures(args.figures)
    count = int(figures["hold_cells"])
    function = figures["func_ff"]
    shift = figures["shift_ff"]
    function_ratio = ratio(function)
    failures = []

    print(f"Hold budget of {figures['layout']}, need to {figures['margin_ps']} ps of hold slack")
    print(f"  {'figure':48s} {'measured':>10s} {'budget':>10s}")
    print(f"  {'hold cells':48s} {count:10d} {HOLD_CELLS_LIMIT:10d}")
    if count > HOLD_CELLS_LIMIT:
        failures.append(f"{count} hold cells, over the budget of {HOLD_CELLS_LIMIT}")
    print(f"  {'capture stage at FF against the functional need':48s} {function_ratio:10.2f} "
          f"{CAPTURE_RATIO_LIMIT:10.2f}")
    print(f"  {'capture stage at FF against the shift need':48s} {ratio(shift):10.2f} {'-':>10s}")
    for label, row in (("func FF", function), ("shift FF", shift)):
        print(f"  {label}: {row['cells']:.0f} hold cells with {row['delay_ps']:.1f} ps on {row['paths']:.0f} "
              f"capture-stage paths, {row['in_need']:.0f} of them in need of {row['need_ps']:.1f} ps")
    if function_ratio > CAPTURE_RATIO_LIMIT:
        failures.append(f"the capture stage's hold delay at FF is {function_ratio:.3f} times its functional need "
                        f"at FF, over the budget of {CAPTURE_RATIO_LIMIT}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: hold budget, {count} hold cells and the capture stage at {function_ratio:.2f} times its "
          f"functional need at FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    measuring = commands.add_parser("measure", help="count the hold cells and sum the capture stage at FF")
    measuring.add_argument("tables", nargs="+",
                           help="capture_func_ff.txt and capture_shift_ff.txt written by checks/capture_hold.tcl")
    measuring.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    measuring.add_argument("--margin", type=float, required=True, help="hold slack in ps that the need reaches")
    measuring.add_argument("--output", required=True, help="figures file to write")
    judging = commands.add_parser("judge", help="hold a figures file to the budget")
    judging.add_argument("figures", help="figures file written by the measure command")
    args = parser.parse_args()
    if args.command == "measure":
        measure(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
