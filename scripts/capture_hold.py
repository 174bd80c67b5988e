#!/usr/bin/env python3
"""Hold delay of the west capture registers."""

import argparse
import math
import pathlib
import re
import statistics
import sys

FACTS = ("period", "window", "registers", "mean", "earliest", "latest")
SKEW_LIMIT = 80.0
CAPTURE_REGISTERS = 514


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
    """Facts and capture registers of one scene, from checks/capture_hold.tcl."""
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
                    "input_slack": number(words[5], where),
                    "input_cells": cell_delays(words[6], where),
                    "write_pins": int(number(words[7], where)),
                    "write_slack": number(words[8], where),
                    "write_natural": number(words[9], where),
                    "write_cells": cell_delays(words[10], where),
                    "other_pins": int(number(words[11], where)),
                    "other_slack": number(words[12], where),
                    "other_natural": number(words[13], where),
                    "other_cells": cell_delays(words[14], where),
                }
            else:
                sys.exit(f"FAIL: {where}: cannot read '{line.strip()}'")
    missing = [fact for fact in FACTS if fact not in facts]
    if missing:
        sys.exit(f"FAIL: {path} lacks the facts {', '.join(missing)}")
    if len(registers) != CAPTURE_REGISTERS:
        sys.exit(f"FAIL: {path} holds {len(registers)} capture registers, not {CAPTURE_REGISTERS}")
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
    mode = scene[0]
    rows = []
    for name, register in sorted(registers.items()):
        input_delay = sum(register["input_cells"].values())
        input_natural = register["input_slack"] - input_delay
        write_natural = register["write_natural"]
        other_natural = register["other_natural"]
        rooms = clock_room(name, scene, scenes, mode)
        bounds = dict(rooms)
        bounds["write paths"] = write_natural - margin
        move = max(0.0, min(bounds.values()))
        bound = min(bounds, key=bounds.get)
        bound_room = bounds[bound]
        bounds["other paths"] = other_natural - margin
        move_all = max(0.0, min(bounds.values()))
        rows.append({
            "name": name,
            "arrival": register["arrival"],
            "input_cells": register["input_cells"],
            "input_natural": input_natural,
            "input_need": max(0.0, margin - input_natural),
            "write_cells": register["write_cells"],
            "write_natural": write_natural,
            "write_need": max(0.0, margin - write_natural),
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
    for row in rows:
        after = max(0.0, row["input_need"] - row[key] + shift)
        change = row["input_need"] - after
        saved += change
        if change > 0:
            lowered.append(change)
        if after > 0:
            still += 1
    return shift, saved, lowered, still


def share_moves(analysed):
    """One move for each register that every mode allows, since the modes share the clock tree."""
    for name_rows in zip(*(rows for _, rows in analysed.values())):
        for key in ("move", "move_all"):
            least = min(row[key] for row in name_rows)
            for row in name_rows:
                row[key] = least
        binding = min(name_rows, key=lambda row: row["bound_room"])
        for row in name_rows:
            row["bound"] = binding["bound"]


def report(scene, facts, rows, margin):
    mode, corner = scene
    label = f"{mode} {corner.upper()}"
    input_cells = {cell: delay for row in rows for cell, delay in row["input_cells"].items()}
    write_cells = {cell: delay for row in rows for cell, delay in row["write_cells"].items()}
    input_need = sum(row["input_need"] for row in rows)
    write_need = sum(row["write_need"] for row in rows)
    total_need = input_need + write_need
    both = {**input_cells, **write_cells}

    print(f"\n{label}: {len(rows)} capture registers, hold margin {margin:g} ps")
    print(f"  {'stage':24s} {'cells':>6s} {'delay ps':>10s} {'needed ps':>10s} {'registers in need':>18s}")
    print(f"  {'west port inputs':24s} {len(input_cells):6d} {sum(input_cells.values()):10.1f} {input_need:10.1f} "
          f"{sum(row['input_need'] > 0 for row in rows):18d}")
    print(f"  {'capture-to-SRAM writes':24s} {len(write_cells):6d} {sum(write_cells.values()):10.1f} {write_need:10.1f} "
          f"{sum(row['write_need'] > 0 for row in rows):18d}")
    print(f"  {'both':24s} {len(both):6d} {sum(both.values()):10.1f} {total_need:10.1f}")

    arrivals = [row["arrival"] - facts["mean"] for row in rows]
    print(f"  Clock arrival less the mean of {facts['registers']:.0f} registers ({facts['mean']:.1f} ps): "
          f"median {statistics.median(arrivals):+.1f} ps, {min(arrivals):+.1f} to {max(arrivals):+.1f} ps")
    print(f"  Natural slack, median: input {statistics.median(row['input_natural'] for row in rows):.1f} ps, "
          f"write {statistics.median(row['write_natural'] for row in rows):.1f} ps "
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="capture_MODE_CORNER.txt files written by checks/capture_hold.tcl")
    parser.add_argument("--margin", type=float, required=True, help="hold slack in ps that the repair keeps")
    parser.add_argument("--corner", default="ff", help="corner of the hold figures")
    parser.add_argument("--details", help="write one line for each register and mode to this file")
    args = parser.parse_args()

    scenes = {}
    for path in args.tables:
        match = re.fullmatch(r"capture_(func|shift)_(ss|ff)\.txt", pathlib.Path(path).name)
        if not match:
            sys.exit(f"FAIL: {path} is not named capture_MODE_CORNER.txt")
        print(f"Reading {path}")
        scenes[match.groups()] = read_table(path)
    modes = sorted({mode for mode, _ in scenes})
    needed = [(mode, corner) for mode in modes + ["func"] for corner in ("ss", "ff")]
    absent = [f"{mode}_{corner}" for mode, corner in dict.fromkeys(needed) if (mode, corner) not in scenes]
    if absent:
        sys.exit(f"FAIL: the clock bounds need the scenes {', '.join(absent)}")
    for facts, registers in scenes.values():
        if set(registers) != set(next(iter(scenes.values()))[1]):
            sys.exit("FAIL: the scenes name different capture registers")

    func_ss = scenes[("func", "ss")][0]
    print(f"\nBounds on a clock move: the port registers within {func_ss['window']:.2f} ps of the mean in func "
          f"(5% of {func_ss['period']:.2f} ps, as it is over 30 ps), "
          f"{scenes[(modes[-1], 'ss')][0]['window']:.0f} ps in {modes[-1]}; "
          f"clk_core at most {SKEW_LIMIT:.0f} ps from its latest sink")
    for corner in ("ss", "ff"):
        core = scenes[("func", corner)][0]
        print(f"  {corner.upper()}: clk_core sinks {core['earliest']:.1f} to {core['latest']:.1f} ps, "
              f"so no sink earlier than {core['latest'] - SKEW_LIMIT:.1f} ps; "
              + "; ".join(f"{mode} mean {scenes[(mode, corner)][0]['mean']:.1f} ps" for mode in modes))

    analysed = {mode: analyse((mode, args.corner), scenes, args.margin) for mode in modes}
    share_moves(analysed)
    details = []
    for mode in modes:
        facts, rows = analysed[mode]
        report((mode, args.corner), facts, rows, args.margin)
        details += [(mode, row) for row in rows]

    if args.details:
        with open(args.details, "w") as out:
            out.write("mode register arrival input_cells input_delay input_natural write_cells write_delay "
                      "write_natural clock_room move bound move_all\n")
            for mode, row in details:
                out.write(f"{mode} {row['name']} {row['arrival']:.2f} {len(row['input_cells'])} "
                          f"{sum(row['input_cells'].values()):.2f} {row['input_natural']:.2f} {len(row['write_cells'])} "
                          f"{sum(row['write_cells'].values()):.2f} {row['write_natural']:.2f} {row['clock_room']:.2f} "
                          f"{row['move']:.2f} {row['bound'].replace(' ', '_')} {row['move_all']:.2f}\n")
        print(f"\nWrote {args.details}")


if __name__ == "__main__":
    main()
