#!/usr/bin/env python3
"""Hold delay of the west capture registers."""

import argparse
import collections
import math
import pathlib
import re
import statistics
import sys

FACTS = ("period", "window", "registers", "mean", "earliest", "latest")
SKEW_LIMIT = 80.0
CAPTURE_REGISTERS = 514
SCENES = (("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff"))


def cell_delays(text, where):
    if text == "-":
        return {}
    delays = {}
    for item in text.split(","):
        cell, _, delay = item.rpartition(":")
        try:
            delays[cell] = float(delay)
        except ValueError:
            sys.exit(f"FAIL: {where}: cannot read hold cell '{item}'")
        if not cell:
            sys.exit(f"FAIL: {where}: cannot read hold cell '{item}'")
    return delays


def number(text, where):
    if text == "-":
        return math.inf
    try:
        return float(text)
    except ValueError:
        sys.exit(f"FAIL: {where}: '{text}' is not a number")


def read_table(path):
    """Facts and capture registers of one scene, from checks/capture_hold.tcl.

    An input slack of "untimed" marks an input that a hold false path leaves untimed. Each write into
    the sample buffer has a line of its own after its register's line."""
    facts = {}
    registers = {}
    try:
        table = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    with table:
        for line_number, line in enumerate(table, 1):
            where = f"{path}:{line_number}"
            words = line.split()
            if len(words) == 3 and words[0] == "fact" and words[1] in FACTS:
                facts[words[1]] = number(words[2], where)
            elif len(words) == 15 and words[0] == "register":
                name = words[1]
                registers[name] = {
                    "arrival": number(words[2], where),
                    "port": words[3],
                    "input_timed": words[5] != "untimed",
                    "input_slack": number(words[5], where) if words[5] != "untimed" else math.inf,
                    "input_cells": cell_delays(words[6], where),
                    "write_pins": int(number(words[7], where)),
                    "write_slack": number(words[8], where),
                    "write_natural": number(words[9], where),
                    "write_cells": cell_delays(words[10], where),
                    "other_pins": int(number(words[11], where)),
                    "other_slack": number(words[12], where),
                    "other_natural": number(words[13], where),
                    "other_cells": cell_delays(words[14], where),
                    "writes": {},
                }
            elif len(words) == 6 and words[0] == "write" and words[1] in registers:
                registers[words[1]]["writes"][words[2]] = {
                    "slack": number(words[3], where),
                    "natural": number(words[4], where),
                    "cells": cell_delays(words[5], where),
                }
            else:
                sys.exit(f"FAIL: {where}: cannot read '{line.strip()}'")
    missing = [fact for fact in FACTS if fact not in facts]
    if missing:
        sys.exit(f"FAIL: {path} lacks the facts {', '.join(missing)}")
    if len(registers) != CAPTURE_REGISTERS:
        sys.exit(f"FAIL: {path} holds {len(registers)} capture registers, not {CAPTURE_REGISTERS}")
    for name, register in registers.items():
        if len(register["writes"]) != register["write_pins"]:
            sys.exit(f"FAIL: {path}: {name} writes {register['write_pins']} sample-buffer pins, but "
                     f"{len(register['writes'])} write lines follow it")
    return facts, registers


def clock_room(name, scene, scenes, mode):
    """Most that a register's clock can move earlier at the scene's corner, by each clock bound.

    The port-register window and the skew limit hold at every corner. A bound found at the other
    corner is scaled by the register's own insertion delay at the two corners."""
    here = scenes[scene][1][name]["arrival"]
    rooms = {}
    for other in ("ss", "ff"):
        facts, registers = scenes[(mode, other)]
        arrival = registers[name]["arrival"]
        scale = here / arrival
        rooms[f"window {other.upper()}"] = (arrival - facts["mean"] + facts["window"]) * scale
        core = scenes[("func", other)][0]
        rooms[f"skew {other.upper()}"] = (arrival - (core["latest"] - SKEW_LIMIT)) * scale
    return rooms


def analyse(scene, scenes, margin):
    facts, registers = scenes[scene]
    mode, corner = scene
    rows = []
    for name, register in sorted(registers.items()):
        input_delay = sum(register["input_cells"].values())
        input_natural = register["input_slack"] - input_delay
        write_natural = register["write_natural"]
        other_natural = register["other_natural"]
        rooms = clock_room(name, scene, scenes, mode)
        bounds = dict(rooms)
        bounds[f"write paths {corner.upper()}"] = write_natural - margin
        move = max(0.0, min(bounds.values()))
        bound = min(bounds, key=bounds.get)
        bound_room = bounds[bound]
        bounds[f"other paths {corner.upper()}"] = other_natural - margin
        move_all = max(0.0, min(bounds.values()))
        rows.append({
            "name": name,
            "arrival": register["arrival"],
            "input_timed": register["input_timed"],
            "input_cells": register["input_cells"],
            "input_natural": input_natural,
            "input_need": max(0.0, margin - input_natural),
            "write_cells": register["write_cells"],
            "write_natural": write_natural,
            "clock_room": min(rooms.values()),
            "move": move,
            "bound": bound,
            "bound_room": bound_room,
            "move_all": move_all,
        })
    return facts, rows


def savings(rows, facts, key):
    """Input delay saved when every register moves by its allowed amount, with the mean moving too."""
    shift = sum(row[key] for row in rows) / facts["registers"]
    saved = 0.0
    lowered = []
    still = 0
    for row in filter(lambda row: row["input_timed"], rows):
        after = max(0.0, row["input_need"] - row[key] + shift)
        change = row["input_need"] - after
        saved += change
        if change > 0:
            lowered.append(change)
        if after > 0:
            still += 1
    return shift, saved, lowered, still


def share_moves(analysed):
    """One move for each register that every scene allows, since all share the clock tree.

    A move found at one corner is taken as the same share of the register's clock arrival at the
    other, as the clock bounds are."""
    for name_rows in zip(*(rows for _, rows in analysed.values())):
        for key in ("move", "move_all"):
            share = min(row[key] / row["arrival"] for row in name_rows)
            for row in name_rows:
                row[key] = share * row["arrival"]
        binding = min(name_rows, key=lambda row: row["bound_room"] / row["arrival"])
        for row in name_rows:
            row["bound"] = binding["bound"]


def report(scene, facts, rows, margin, paths):
    mode, corner = scene
    label = f"{mode} {corner.upper()}"
    timed = [row for row in rows if row["input_timed"]]
    untimed = len(rows) - len(timed)
    print(f"\n{label}: {len(rows)} capture registers, hold margin {margin:g} ps, each path (endpoint) once")
    print(f"  {'stage':24s} {'paths':>6s} {'cells':>6s} {'delay ps':>10s} {'needed ps':>10s} {'paths in need':>14s}")
    needed = {}
    for title, kinds in (("west port inputs", ("input",)), ("capture-to-SRAM writes", ("write",)),
                         ("both", ("input", "write"))):
        figures = [path[scene] for (kind, _), path in paths.items() if kind in kinds and scene in path]
        cells = {cell: delay for _, path_cells in figures for cell, delay in path_cells.items()}
        needs = [max(0.0, shortfall) for shortfall, _ in figures]
        print(f"  {title:24s} {len(figures):6d} {len(cells):6d} {sum(cells.values()):10.1f} {sum(needs):10.1f} "
              f"{sum(need > 0 for need in needs):14d}")
        if kinds == ("input",) and untimed:
            print(f"  {'untimed west port inputs':24s} {untimed:6d} {'-':>6s} {'-':>10s} {0.0:10.1f} {0:14d}")
        needed[title] = sum(needs)
    total_need = needed["both"]

    arrivals = [row["arrival"] - facts["mean"] for row in rows]
    input_naturals = [row["input_natural"] for row in timed]
    print(f"  Clock arrival less the mean of {facts['registers']:.0f} registers ({facts['mean']:.1f} ps): "
          f"median {statistics.median(arrivals):+.1f} ps, {min(arrivals):+.1f} to {max(arrivals):+.1f} ps")
    print(f"  Natural slack, median: input "
          + (f"{statistics.median(input_naturals):.1f} ps" if input_naturals else "untimed")
          + f", worst write of each register {statistics.median(row['write_natural'] for row in rows):.1f} ps "
          f"({sum(row['write_natural'] > margin for row in rows)} registers over the margin)")
    print(f"  Room under the window and skew bounds at SS and FF: median "
          f"{statistics.median(row['clock_room'] for row in rows):.1f} ps, least {min(row['clock_room'] for row in rows):.1f} ps")

    for key, title in (("move", "write paths and clock bounds"),
                       ("move_all", "write paths, clock bounds and every other launched path")):
        shift, saved, lowered, still = savings(rows, facts, key)
        moves = [row[key] for row in rows if row[key] > 0]
        print(f"  Move bounded by the {title}: {len(moves)} registers move "
              f"(median {statistics.median(moves) if moves else 0.0:.1f} ps), the mean {shift:.2f} ps earlier; "
              f"{len(lowered)} registers lower the total by {saved:.1f} ps "
              f"({100 * saved / total_need if total_need else 0.0:.0f}% of the need), "
              f"{still} still need input delay")
    binding = {}
    for row in rows:
        binding[row["bound"]] = binding.get(row["bound"], 0) + 1
    print("  Bound that limits each register's move: "
          + ", ".join(f"{bound} {count}" for bound, count in sorted(binding.items(), key=lambda item: -item[1])))
    return rows


def capture_paths(scenes, margin):
    """Margin less natural slack, and the hold cells, of each capture-stage path in each scene.

    A path is a register's input from its port or one of its writes into the sample buffer. An input
    that a hold false path leaves untimed has no entry in that scene."""
    paths = {}
    for scene in SCENES:
        for name, register in scenes[scene][1].items():
            figures = paths.setdefault(("input", name), {})
            if register["input_timed"]:
                cells = register["input_cells"]
                figures[scene] = (margin - (register["input_slack"] - sum(cells.values())), cells)
            # Take the worst of several registers' writes into one pin, with the cells of all
            for pin, write in register["writes"].items():
                figures = paths.setdefault(("write", pin), {})
                shortfall, cells = figures.get(scene, (-math.inf, {}))
                figures[scene] = (max(shortfall, margin - write["natural"]), {**cells, **write["cells"]})
    return paths


def stage_row(label, paths, untimed, cells, need, in_need):
    delay = sum(cells.values())
    ratio = f"{delay / need:10.2f}" if need > 0 else f"{'-':>10s}"
    print(f"  {label:10s} {paths:6d} {untimed:8d} {in_need:8d} {len(cells):6d} {delay:10.1f} {need:10.1f} {ratio}")


def report_stage(paths):
    """Port inputs and writes together, each path once, in each scene and at each path's governing scene."""
    print("\nCapture stage, port inputs and sample-buffer writes together, each path (endpoint) once")
    print(f"  {'scene':10s} {'paths':>6s} {'untimed':>8s} {'in need':>8s} {'cells':>6s} {'delay ps':>10s} "
          f"{'need ps':>10s} {'delay/need':>10s}")
    for scene in SCENES:
        timed = [figures[scene] for figures in paths.values() if scene in figures]
        cells = {cell: delay for _, path_cells in timed for cell, delay in path_cells.items()}
        needs = [max(0.0, shortfall) for shortfall, _ in timed]
        stage_row(f"{scene[0]} {scene[1].upper()}", len(timed), len(paths) - len(timed), cells, sum(needs),
                  sum(need > 0 for need in needs))

    # Take each cell's delay at the governing scene of the neediest path through it, and at FF in
    # that scene's mode
    governing = {key: max((scene for scene in SCENES if scene in figures), key=lambda scene: figures[scene][0])
                 for key, figures in paths.items() if figures}
    needs = {key: max(0.0, paths[key][scene][0]) for key, scene in governing.items()}
    cells = {}
    fast = {}
    for key in sorted(governing, key=lambda key: -needs[key]):
        mode = governing[key][0]
        for cell, delay in paths[key][governing[key]][1].items():
            cells.setdefault(cell, delay)
        for scene in ((mode, "ff"), ("shift" if mode == "func" else "func", "ff")):
            for cell, delay in paths[key].get(scene, (0.0, {}))[1].items():
                fast.setdefault(cell, delay)
    need = sum(needs.values())
    in_need = sum(value > 0 for value in needs.values())
    stage_row("governing", len(governing), len(paths) - len(governing), cells, need, in_need)
    stage_row("  at FF", len(governing), len(paths) - len(governing), fast, need, in_need)
    counts = collections.Counter(governing[key] for key, value in needs.items() if value > 0)
    print("  Governing scene of the paths in need: "
          + ", ".join(f"{mode} {corner.upper()} {counts[(mode, corner)]}" for mode, corner in SCENES))
    print("  Governing: each path at the scene where its need is largest, each cell at the governing scene of the "
          "neediest path through it. At FF: the same cells at FF in that scene's mode.")
    delay = sum(cells.values())
    delay_ff = sum(fast.values())
    print(f"  Hold delay on the capture stage against its need at each path's governing scene: {delay:.1f} ps "
          f"({delay_ff:.1f} ps at FF) against {need:.1f} ps, "
          + (f"{delay / need:.2f} ({delay_ff / need:.2f} at FF) times the need" if need > 0 else "no need"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="capture_MODE_CORNER.txt files written by checks/capture_hold.tcl")
    parser.add_argument("--margin", type=float, required=True, help="hold slack in ps that the need reaches")
    parser.add_argument("--details", help="write one line for each register and scene to this file")
    args = parser.parse_args()

    scenes = {}
    for path in args.tables:
        match = re.fullmatch(r"capture_(func|shift)_(ss|ff)\.txt", pathlib.Path(path).name)
        if not match:
            sys.exit(f"FAIL: {path} is not named capture_MODE_CORNER.txt")
        if match.groups() in scenes:
            sys.exit(f"FAIL: two tables of {'_'.join(match.groups())}")
        print(f"Reading {path}")
        scenes[match.groups()] = read_table(path)
    absent = [f"{mode}_{corner}" for mode, corner in SCENES if (mode, corner) not in scenes]
    if absent:
        sys.exit(f"FAIL: no table of {', '.join(absent)}; hold is reported at SS and FF in both modes")
    for facts, registers in scenes.values():
        if set(registers) != set(next(iter(scenes.values()))[1]):
            sys.exit("FAIL: the scenes name different capture registers")

    func_ss = scenes[("func", "ss")][0]
    print(f"\nBounds on a clock move: the port registers within {func_ss['window']:.2f} ps of the mean in func "
          f"(5% of {func_ss['period']:.2f} ps, as it is over 30 ps), "
          f"{scenes[('shift', 'ss')][0]['window']:.0f} ps in shift; "
          f"clk_core at most {SKEW_LIMIT:.0f} ps from its latest sink")
    for corner in ("ss", "ff"):
        core = scenes[("func", corner)][0]
        print(f"  {corner.upper()}: clk_core sinks {core['earliest']:.1f} to {core['latest']:.1f} ps, "
              f"so no sink earlier than {core['latest'] - SKEW_LIMIT:.1f} ps; "
              + "; ".join(f"{mode} mean {scenes[(mode, corner)][0]['mean']:.1f} ps" for mode in ("func", "shift")))

    analysed = {scene: analyse(scene, scenes, args.margin) for scene in SCENES}
    share_moves(analysed)
    paths = capture_paths(scenes, args.margin)
    for scene in SCENES:
        facts, rows = analysed[scene]
        report(scene, facts, rows, args.margin, paths)
    report_stage(paths)

    if args.details:
        with open(args.details, "w") as out:
            out.write("mode corner register arrival input_cells input_delay input_natural write_cells write_delay "
                      "write_natural clock_room move bound move_all\n")
            for (mode, corner), (_, rows) in analysed.items():
                for row in rows:
                    natural = f"{row['input_natural']:.2f}" if row["input_timed"] else "untimed"
                    out.write(f"{mode} {corner} {row['name']} {row['arrival']:.2f} {len(row['input_cells'])} "
                              f"{sum(row['input_cells'].values()):.2f} {natural} {len(row['write_cells'])} "
                              f"{sum(row['write_cells'].values()):.2f} {row['write_natural']:.2f} "
                              f"{row['clock_room']:.2f} {row['move']:.2f} {row['bound'].replace(' ', '_')} "
                              f"{row['move_all']:.2f}\n")
        print(f"\nWrote {args.details}")


if __name__ == "__main__":
    main()
