#!/usr/bin/env python3
"""Hold buffers by stage, clock pair and endpoint class, with the need of their paths."""

import argparse
import collections
import pathlib
import re
import sys

DIVIDED = ("clk_half", "clk_qtr")
PORT_PREFIXES = ("smp_", "sched_", "est_", "apb_", "scan_", "test_mode")
CAPTURE_REGISTER = re.compile(r"u_capture/bus_(data\[\d+\]|valid|start)[$/]")
SAMPLE_BUFFER = "u_sample_buffer/u_sbuf_"
SIDE_BY_SIDE = ("west port", "capture to SRAM")
SCENES = ("func_ss", "func_ff", "shift_ss", "shift_ff")
CLASSES = ("west port", "capture to SRAM", "SRAM input", "scan input", "other port", "clk_core into divided",
           "divided into clk_core", "other", "no timed path")
UNTIMED = "no timed path"

# A cell takes its class and path from the first of these scenes that times it. The functional mode
# comes first, because in shift every register is on clk_core and the clock-pair classes vanish.
REFERENCE_SCENES = ("func_ff", "func_ss", "shift_ff", "shift_ss")

Hold = collections.namedtuple("Hold", "launch capture start end kind delay slack hold_delay")


def endpoint_class(launch, capture, start, end):
    if "/" not in start and start.startswith("smp_"):
        return "west port"
    if "/" not in start and start.startswith(PORT_PREFIXES) or "/" not in end:
        return "other port"
    if CAPTURE_REGISTER.match(start) and end.startswith(SAMPLE_BUFFER):
        return "capture to SRAM"
    if "u_macro/" in end:
        return "SRAM input"
    if end.rsplit("/", 1)[-1] in ("SI", "SE"):
        return "scan input"
    if launch == "clk_core" and capture in DIVIDED:
        return "clk_core into divided"
    if launch in DIVIDED and capture == "clk_core":
        return "divided into clk_core"
    return "other"


def def_components(path):
    names = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.append(line.split()[1])
    return names


def listed_names(path):
    names = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 1:
                sys.exit(f"FAIL: {path}:{number}: not one instance name: '{line.strip()}'")
            names.append(words[0])
    return names


def read_stages(pairs):
    """Stage of each instance: the first file, in the order given, that names it.

    A DEF names the instances present after its stage. Any other file lists the instances that a
    stage added, one name a line, so it must come before the DEF of a stage that contains them."""
    stage_of = {}
    for pair in pairs:
        stage, _, path = pair.partition("=")
        if not stage or not path:
            sys.exit(f"FAIL: stage '{pair}' is not NAME=FILE")
        print(f"Reading stage '{stage}' from {path}")
        try:
            names = def_components(path) if path.endswith(".def") else listed_names(path)
        except OSError as error:
            sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
        if not names:
            sys.exit(f"FAIL: {path} names no instance")
        for name in names:
            stage_of.setdefault(name.replace("\\", ""), stage)
    return stage_of


def read_listing(path):
    """Hold cells of one listing: each name with its path in this scene, or None on no timed path.

    A line of the older six-field form lacks the path's slack and hold-cell delay. Such lines are read
    so that an unreadable line is named by its own number, and the listing is then refused."""
    cells = {}
    older = None
    try:
        listing = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    with listing:
        for number, line in enumerate(listing, 1):
            where = f"{path}:{number}"
            words = [word.replace("\\", "") for word in line.split()]
            if len(words) not in (6, 8):
                sys.exit(f"FAIL: {where}: cannot read '{line.strip()}'")
            name, launch, capture, start, end, delay, *path_fields = words
            if name in cells:
                sys.exit(f"FAIL: {where}: {name} is listed twice")
            cells[name] = None
            if not path_fields:
                older = older or where
                continue
            if launch == "-":
                continue
            try:
                numbers = [float(text) for text in [delay] + path_fields]
            except ValueError:
                sys.exit(f"FAIL: {where}: delay, slack or hold-cell delay is not a number: '{line.strip()}'")
            cells[name] = Hold(launch, capture, start, end, endpoint_class(launch, capture, start, end), *numbers)
    if not cells:
        sys.exit(f"FAIL: {path} lists no hold buffer")
    if older:
        sys.exit(f"FAIL: {older}: a line of the older six-field form, without the path's slack and hold-cell "
                 f"delay; list the hold buffers again")
    return cells


def scene_name(path):
    match = re.fullmatch(r"listing_((?:func|shift)_(?:ss|ff))\.txt", pathlib.Path(path).name)
    if not match:
        sys.exit(f"FAIL: {path} is not named listing_MODE_CORNER.txt")
    return match.group(1)


def reference(scenes, name):
    return next((scenes[scene][name] for scene in REFERENCE_SCENES if scenes[scene][name]), None)


def shortfalls(scenes, margin):
    """Margin less natural slack of each path in each scene; a path untimed in a scene has no entry.

    A path is named by the endpoint of its cells in their reference scene. In another scene a cell's
    worst path through its first load can end elsewhere, and the path then takes the worst of its
    cells' figures there. The need of a path is this figure where it is positive."""
    figures = {scene: {} for scene in SCENES}
    for name in scenes[SCENES[0]]:
        first = reference(scenes, name)
        if first is None:
            continue
        for scene in SCENES:
            hold = scenes[scene][name]
            if hold:
                value = margin - (hold.slack - hold.hold_delay)
                figures[scene][first.end] = max(value, figures[scene].get(first.end, value))
    return figures


def governing(end, figures):
    timed = [scene for scene in SCENES if end in figures[scene]]
    return max(timed, key=lambda scene: figures[scene][end])


def build_rows(scenes, stage_of, figures):
    """Cells and paths by endpoint class and stage.

    Each cell takes its class and path from its reference scene, and its delay at FF in the mode
    whose scene governs its path. Each path goes to the row that put the most delay on it."""
    rows = collections.defaultdict(lambda: {"cells": 0, "delay": 0.0, "paths": 0, "need": 0.0})
    path_rows = collections.defaultdict(collections.Counter)
    path_class = {}
    sources = collections.Counter()
    for name in scenes[SCENES[0]]:
        stage = stage_of.get(name, "later") if stage_of else "all"
        first = reference(scenes, name)
        if first is None:
            rows[(UNTIMED, stage)]["cells"] += 1
            continue
        mode = governing(first.end, figures).split("_")[0]
        other = "shift" if mode == "func" else "func"
        source = next(scene for scene in (f"{mode}_ff", f"{other}_ff") + REFERENCE_SCENES if scenes[scene][name])
        sources[source] += 1
        delay = scenes[source][name].delay
        row = rows[(first.kind, stage)]
        row["cells"] += 1
        row["delay"] += delay
        path_rows[first.end][(first.kind, stage)] += delay
    for end, delays in path_rows.items():
        scene = governing(end, figures)
        key = max(delays, key=delays.get)
        path_class[end] = key[0]
        row = rows[key]
        row["paths"] += 1
        row["need"] += max(0.0, figures[scene][end])
    return rows, path_class, sources


def ratio(delay, need):
    return f"{delay / need:10.2f}" if need > 0 else f"{'-':>10s}"


def print_rows(rows, stages, margin, sources):
    print(f"\nHold buffers by endpoint class and stage, need to {margin:g} ps of hold slack")
    print("  Delay: each cell at FF in the mode whose scene governs its path ("
          + ", ".join(f"{count} cells from {scene}" for scene, count in sources.most_common()) + ").")
    print("  Need: each path (endpoint) once, at its governing scene, in the stage that put most delay on it.")
    print(f"  {'class':22s} {'stage':24s} {'cells':>6s} {'delay ps':>10s} {'paths':>6s} {'need ps':>10s} "
          f"{'delay/need':>10s}")
    total = {"cells": 0, "delay": 0.0, "paths": 0, "need": 0.0}
    for kind in CLASSES:
        present = [stage for stage in stages if (kind, stage) in rows]
        if not present:
            continue
        subtotal = {"cells": 0, "delay": 0.0, "paths": 0, "need": 0.0}
        for stage in present + (["all stages"] if len(present) > 1 else []):
            row = rows[(kind, stage)] if stage != "all stages" else subtotal
            print(f"  {kind:22s} {stage:24s} {row['cells']:6d} {row['delay']:10.1f} {row['paths']:6d} "
                  f"{row['need']:10.1f} {ratio(row['delay'], row['need'])}")
            if stage != "all stages":
                for field in subtotal:
                    subtotal[field] += row[field]
        for field in total:
            total[field] += subtotal[field]
    print(f"  {'all classes':22s} {'all stages':24s} {total['cells']:6d} {total['delay']:10.1f} {total['paths']:6d} "
          f"{total['need']:10.1f} {ratio(total['delay'], total['need'])}")


def print_scenes(path_class, figures):
    kinds = [kind for kind in CLASSES if kind in path_class.values()]
    counts = {kind: collections.Counter() for kind in kinds}
    needs = {kind: collections.Counter() for kind in kinds}
    untimed = {scene: collections.Counter() for scene in SCENES}
    for end, kind in path_class.items():
        scene = governing(end, figures)
        need = max(0.0, figures[scene][end])
        counts[kind][scene if need > 0 else "none"] += 1
        needs[kind]["governing"] += need
        for scene in SCENES:
            if end in figures[scene]:
                needs[kind][scene] += max(0.0, figures[scene][end])
            else:
                untimed[scene][kind] += 1

    print("\nGoverning scene of each path by endpoint class (paths; none: no scene needs delay)")
    print(f"  {'class':22s}" + "".join(f" {scene:>9s}" for scene in SCENES + ("none",)))
    for kind in kinds + ["all classes"]:
        row = counts[kind] if kind in counts else sum(counts.values(), collections.Counter())
        print(f"  {kind:22s}" + "".join(f" {row[scene]:9d}" for scene in SCENES + ("none",)))

    print("\nNeed by scene and endpoint class (ps, each path once; an untimed path needs nothing)")
    print(f"  {'class':22s}" + "".join(f" {scene:>9s}" for scene in SCENES + ("governing",)))
    for kind in kinds + ["all classes"]:
        row = needs[kind] if kind in needs else sum(needs.values(), collections.Counter())
        print(f"  {kind:22s}" + "".join(f" {row[scene]:9.1f}" for scene in SCENES + ("governing",)))
    for scene in SCENES:
        if untimed[scene]:
            print(f"  Untimed in {scene}: {sum(untimed[scene].values())} paths ("
                  + ", ".join(f"{kind} {count}" for kind, count in untimed[scene].most_common()) + ")")


def print_clocks(scenes):
    pairs = collections.defaultdict(collections.Counter)
    for scene, cells in scenes.items():
        for hold in cells.values():
            pairs[(hold.launch, hold.capture) if hold else ("-", "-")][scene] += 1
    print("\nLaunch and capture clock (cells)")
    print(f"  {'launch':9s} {'capture':9s}" + "".join(f" {scene:>9s}" for scene in SCENES))
    for (launch, capture), counts in sorted(pairs.items()):
        print(f"  {launch:9s} {capture:9s}" + "".join(f" {counts[scene]:9d}" for scene in SCENES))


def print_units(scenes):
    units = collections.Counter()
    for name in scenes[SCENES[0]]:
        first = reference(scenes, name)
        units[(first.kind, first.end.split("/")[0]) if first else (UNTIMED, "-")] += 1
    print("\nEndpoint class and unit (largest ten, cells)")
    for (kind, unit), count in units.most_common(10):
        print(f"  {kind:22s} {unit:24s} {count:6d}")


def print_side_by_side(scenes, stage_of, stages):
    print("\nWest port inputs and capture-to-SRAM writes (cells, summed delay in ps in each scene)")
    print(f"  {'scene':9s} {'stage':24s} {'west port':>17s} {'capture to SRAM':>17s} {'both':>17s}")
    print(f"  {'':9s} {'':24s}" + f" {'cells':>6s} {'delay ps':>10s}" * 3)
    for scene in SCENES:
        for stage in stages + (["all stages"] if len(stages) > 1 else []):
            sums = {kind: [0, 0.0] for kind in SIDE_BY_SIDE}
            for name, hold in scenes[scene].items():
                cell_stage = stage_of.get(name, "later") if stage_of else "all"
                if hold and hold.kind in sums and stage in (cell_stage, "all stages"):
                    sums[hold.kind][0] += 1
                    sums[hold.kind][1] += hold.delay
            both = [sum(sums[kind][0] for kind in SIDE_BY_SIDE), sum(sums[kind][1] for kind in SIDE_BY_SIDE)]
            cells = [f"{count:6d} {delay:10.1f}" for count, delay in [sums[kind] for kind in SIDE_BY_SIDE] + [both]]
            print(f"  {scene:9s} {stage:24s} {' '.join(cells)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listings", nargs="+", help="listing_MODE_CORNER.txt files written by checks/hold_buffers.tcl")
    parser.add_argument("--margin", type=float, required=True, help="hold slack in ps that the need reaches")
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME=FILE: a stage's DEF, or a list of the instance names that it added")
    args = parser.parse_args()

    stage_of = read_stages(args.stage)
    stages = list(dict.fromkeys(pair.partition("=")[0] for pair in args.stage)) + ["later"] if stage_of else ["all"]
    scenes = {}
    for path in args.listings:
        print(f"Reading {path}")
        cells = read_listing(path)
        scene = scene_name(path)
        if scene in scenes:
            sys.exit(f"FAIL: two listings of {scene}")
        scenes[scene] = cells
    absent = [scene for scene in SCENES if scene not in scenes]
    if absent:
        sys.exit(f"FAIL: no listing of {', '.join(absent)}; the need is taken at SS and FF in both modes")
    for scene in SCENES[1:]:
        if set(scenes[scene]) != set(scenes[SCENES[0]]):
            sys.exit(f"FAIL: the listings of {SCENES[0]} and {scene} name different hold buffers")

    figures = shortfalls(scenes, args.margin)
    print()
    for scene in SCENES:
        unread = sum(1 for hold in scenes[scene].values() if hold is None)
        ends = len({hold.end for hold in scenes[scene].values() if hold})
        print(f"{scene}: {len(scenes[scene])} hold buffers, {unread} of them on no timed path, {ends} endpoints")
    rows, path_class, sources = build_rows(scenes, stage_of, figures)
    print_rows(rows, stages, args.margin, sources)
    print_scenes(path_class, figures)
    print_clocks(scenes)
    print_units(scenes)
    print_side_by_side(scenes, stage_of, stages)


if __name__ == "__main__":
    main()
