#!/usr/bin/env python3
"""Spare cell report of a layout."""

import argparse
import collections
import math
import os
import re
import sys

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d{3})_(\w+)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
# Components that are not counted as standard cells
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")
# Spares for one patch, a 16-bit compare and its gate, by function
# The first level is four NAND4 or four NOR4 as the constant's bits and the register's output fall,
# and the second one of the other kind, so a patch of either kind needs four of each.
PATCH = {"NAND4": 4, "NOR4": 4, "AND2": 1, "INV": 1}
FUNCTIONS = [(function, re.compile(rf"^{function}x")) for function in PATCH]
PATCHES_IN_REACH = 2
# The plan's share of the standard cells, in %
PLANNED_CELL_SHARE = 2.6
COUNTERS = ["u_capture/drop_overrun", "u_capture/drop_no_word", "u_capture/drop_short", "u_capture/drop_no_sync",
            "u_sched_queue/words_lost"]
WORST_LISTED = 10


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_sizes(lef_dir):
    sizes = {}
    names = [name for name in sorted(os.listdir(lef_dir))
             if name.startswith("asap7sc7p5t_28_") or name in ("fakeram7_64x256.lef", "fakeram7_128x64.lef")]
    if not names:
        raise Unreadable(f"no cell LEF in {lef_dir}")
    for name in names:
        macro = None
        with open(os.path.join(lef_dir, name)) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_components(path, sizes):
    """Master and centre of every component."""
    with open(path) as stream:
        text = stream.read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not unit or not section:
        raise Unreadable(f"{path} has no UNITS or COMPONENTS section")
    scale = float(unit.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component: {statement[:80]}")
        name, master = plain(words[1]), words[2]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master} ({name})")
        if not placed:
            raise Unreadable(f"{name} is not placed")
        width, height = sizes[master]
        if placed.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
        components[name] = (master, x + width / 2, y + height / 2, width * height)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{len(components)} components read, the section declares {section.group(1)}")
    return components


def function_of(master):
    return next((function for function, pattern in FUNCTIONS if pattern.match(master)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    parser.add_argument("--output", help="file for the report, which is also printed")
    parser.add_argument("--nearest", type=float, default=15.0, help="largest register to cluster distance, um")
    parser.add_argument("--reach", type=float, default=30.0, help="reach of the capacity rule, um")
    parser.add_argument("--cell-share", type=float, nargs=2, default=(2.0, 3.0), metavar=("LOW", "HIGH"),
                        help="bounds of the spares' share of the standard cells, %%")
    parser.add_argument("--area-share", type=float, default=2.0, help="bound of the spares' share of cell area, %%")
    options = parser.parse_args()

    try:
        print(f"Reading LEF sizes from {options.lef_dir}")
        sizes = read_sizes(options.lef_dir)
        print(f"Reading {options.def_path}")
        components = read_components(options.def_path, sizes)
    except (OSError, Unreadable) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1
    print(f"{len(components)} components")

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish():
        if options.output:
            with open(options.output, "w") as report:
                report.write("\n".join(lines) + "\n")
            print(f"Wrote {options.output}")
        return 1 if failures else 0

    say(f"Spare cells of {options.def_path}")
    say()

    # Sort the spares into clusters
    spares = {name: component for name, component in components.items() if name.startswith(SPARE_PREFIX)}
    if not spares:
        failures.append(f"no spare cells (no instance name starts with {SPARE_PREFIX})")
        say(f"FAIL: {failures[0]}")
        return finish()
    unnamed = sorted(name for name in spares if not SPARE_NAME.match(name))
    if unnamed:
        failures.append(f"{len(unnamed)} spare cells outside the spare_<NNN>_<role> pattern: {', '.join(unnamed[:4])}")
        say(f"FAIL: {failures[0]}")
        return finish()
    clusters = collections.defaultdict(list)
    for name, component in spares.items():
        clusters[SPARE_NAME.match(name).group(1)].append(component)
    centres = {f"spare_{number}": (sum(c[1] for c in members) / len(members), sum(c[2] for c in members) / len(members))
               for number, members in clusters.items()}

    # Cells by type
    by_master = collections.Counter(component[0] for component in spares.values())
    sizes_of_clusters = [len(members) for members in clusters.values()]
    say(f"Clusters: {len(clusters)} (spare_{min(clusters)} to spare_{max(clusters)}), "
        f"{min(sizes_of_clusters)} to {max(sizes_of_clusters)} cells each")
    say(f"Spare cells: {len(spares)}")
    say(f"  {'master':<24} {'cells':>6}")
    for master, count in sorted(by_master.items()):
        say(f"  {master:<24} {count:>6}")
    by_function = collections.Counter(function_of(component[0]) for component in spares.values())
    say("  by function for a patch: " + ", ".join(f"{function} {by_function[function]}" for function in PATCH))
    say()

    # Shares of the standard cells
    counted = [component for component in components.values() if not NOT_COUNTED.match(component[0])]
    spare_area = sum(component[3] for component in spares.values())
    cell_area = sum(component[3] for component in counted)
    cell_share = 100.0 * len(spares) / len(counted)
    area_share = 100.0 * spare_area / cell_area
    low, high = options.cell_share
    say("Share of the standard cells (every component but macros, tap, filler and decap cells)")
    say(f"  cells {len(spares)} of {len(counted)}: {cell_share:.2f}% (plan about {PLANNED_CELL_SHARE:.1f}%, "
        f"bounds {low:.1f} to {high:.1f}%)")
    say(f"  area {spare_area:.1f} of {cell_area:.1f} um2: {area_share:.2f}% (plan under {options.area_share:.1f}%)")
    if not low <= cell_share <= high:
        failures.append(f"spares are {cell_share:.2f}% of the standard cells, outside {low:.1f} to {high:.1f}%")
    if area_share >= options.area_share:
        failures.append(f"spares take {area_share:.2f}% of the cell area, not under {options.area_share:.1f}%")
    say()

    # Registers and their nearest cluster
    registers = {name: component for name, component in components.items()
                 if FLOP.match(component[0]) and not name.startswith(SPARE_PREFIX)}
    if not registers:
        failures.append("no registers")
        say(f"FAIL: {failures[0]}")
        return finish()
    print(f"Measuring {len(registers)} registers against {len(clusters)} clusters")
    nearest = {}
    for name, (_, x, y, _) in registers.items():
        cluster = min(centres, key=lambda cluster: math.hypot(centres[cluster][0] - x, centres[cluster][1] - y))
        nearest[name] = (math.hypot(centres[cluster][0] - x, centres[cluster][1] - y), cluster)
    worst = max(nearest, key=lambda name: nearest[name][0])
    distance, cluster = nearest[worst]
    far = sorted((name for name in nearest if nearest[name][0] > options.nearest), key=lambda name: -nearest[name][0])
    say(f"Register to cluster distance ({len(registers)} registers, every flop but the spares; centre to the "
        "nearest cluster's centre)")
    say(f"  largest {distance:.2f} um: {worst} at {registers[worst][1]:.2f} {registers[worst][2]:.2f}, "
        f"nearest cluster {cluster} at {centres[cluster][0]:.2f} {centres[cluster][1]:.2f}")
    bands = collections.Counter(min(int(value // 5), 4) for value, _ in nearest.values())
    say("  registers by distance: " + ", ".join(
        f"{label} {bands[band]}" for band, label in enumerate(["0-5 um", "5-10 um", "10-15 um", "15-20 um", "over 20 um"])))
    say(f"  registers farther than {options.nearest:.1f} um: {len(far)}")
    for name in far[:WORST_LISTED]:
        say(f"    {name} {nearest[name][0]:.2f} um from {nearest[name][1]}")
    if far:
        failures.append(f"{len(far)} registers are farther than {options.nearest:.1f} um from a cluster, "
                        f"the worst {worst} at {distance:.2f} um")
    say()

    # Spares within reach of each register
    # Cells go into square bins one reach wide, so each register looks at nine bins.
    bins = collections.defaultdict(list)
    for name, (master, x, y, _) in spares.items():
        function = function_of(master)
        if function:
            bins[(int(x // options.reach), int(y // options.reach))].append((function, x, y))

    def in_reach(points):
        found = set()
        for x, y in points:
            column, row = int(x // options.reach), int(y // options.reach)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for cell in bins.get((column + dx, row + dy), []):
                        if math.hypot(cell[1] - x, cell[2] - y) <= options.reach:
                            found.add(cell)
        return collections.Counter(cell[0] for cell in found)

    need = {function: PATCHES_IN_REACH * count for function, count in PATCH.items()}
    short = []
    fewest = {function: None for function in PATCH}
    for name, (_, x, y, _) in registers.items():
        counts = in_reach([(x, y)])
        for function in PATCH:
            if fewest[function] is None or counts[function] < fewest[function][0]:
                fewest[function] = (counts[function], name)
        missing = sum(max(0, need[function] - counts[function]) for function in PATCH)
        if missing:
            short.append((missing, name, counts))
    short.sort(key=lambda entry: (-entry[0], entry[1]))
    say(f"Capacity within {options.reach:.1f} um of each register, for {PATCHES_IN_REACH} patches: "
        + ", ".join(f"{need[function]} {function}" for function in PATCH))
    say("  fewest in reach: " + ", ".join(f"{function} {fewest[function][0]} ({fewest[function][1]})" for function in PATCH))
    say(f"  registers short of spares: {len(short)}")
    for missing, name, counts in short[:WORST_LISTED]:
        say(f"    {name} at {registers[name][1]:.2f} {registers[name][2]:.2f}: "
            + ", ".join(f"{function} {counts[function]}/{need[function]}" for function in PATCH))
    if short:
        failures.append(f"{len(short)} registers lack spares for {PATCHES_IN_REACH} patches within "
                        f"{options.reach:.1f} um, the worst {short[0][1]}")
    say()

    # Loss counters
    say(f"Loss counters: spares within {options.reach:.1f} um of any bit, against one patch")
    say(f"  {'counter':<26} {'bits':>4}  " + "  ".join(f"{function:>6}" for function in PATCH) + "  result")
    capture_bits = []
    for counter in COUNTERS:
        pattern = re.compile(re.escape(counter) + r"\[\d+\]")
        bits = [(registers[name][1], registers[name][2]) for name in registers if pattern.match(name)]
        if not bits:
            failures.append(f"no register of the counter {counter}")
            say(f"  {counter:<26} {0:>4}  no register found")
            continue
        if counter.startswith("u_capture/"):
            capture_bits.extend(bits)
        counts = in_reach(bits)
        enough = all(counts[function] >= PATCH[function] for function in PATCH)
        say(f"  {counter:<26} {len(bits):>4}  "
            + "  ".join(f"{counts[function]:>3}/{PATCH[function]:<2}" for function in PATCH)
            + f"  {'ok' if enough else 'short'}")
    if capture_bits:
        counts = in_reach(capture_bits)
        say(f"  {'four capture counters':<26} {len(capture_bits):>4}  "
            + "  ".join(f"{counts[function]:>3}/{4 * PATCH[function]:<2}" for function in PATCH)
            + f"  {'ok' if all(counts[f] >= 4 * PATCH[f] for f in PATCH) else 'short'}, shared")
    say()

    if failures:
        say("FAIL: " + "; ".join(failures))
    else:
        say(f"PASS: every register within {options.nearest:.1f} um of a cluster and with spares for "
            f"{PATCHES_IN_REACH} patches within {options.reach:.1f} um, spares {cell_share:.2f}% of the cells "
            f"and {area_share:.2f}% of their area")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
