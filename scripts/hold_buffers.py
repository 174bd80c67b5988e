#!/usr/bin/env python3
"""Hold buffers by stage, clock pair and endpoint class."""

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


def endpoint_class(launch, capture, start, end):
    start = start.replace("\\", "")
    end = end.replace("\\", "")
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


def read_listing(path, stage_of):
    """Hold buffers of one listing as (name, stage, class, launch, capture, end, delay)."""
    buffers = []
    try:
        listing = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    with listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 6:
                sys.exit(f"FAIL: {path}:{number}: cannot read '{line.strip()}'")
            name, launch, capture, start, end, delay = words
            if launch == "-":
                kind = "no timed path"
                delay = 0.0
            else:
                kind = endpoint_class(launch, capture, start, end)
                try:
                    delay = float(delay)
                except ValueError:
                    sys.exit(f"FAIL: {path}:{number}: delay '{delay}' is not a number")
            stage = stage_of.get(name.replace("\\", ""), "later") if stage_of else "all"
            buffers.append((name, stage, kind, launch, capture, end.replace("\\", ""), delay))
    if not buffers:
        sys.exit(f"FAIL: {path} lists no hold buffer")
    return buffers


def scene_name(path):
    match = re.fullmatch(r"listing_(\w+)\.txt", pathlib.Path(path).name)
    return match.group(1) if match else pathlib.Path(path).stem


def print_listing(scene, buffers):
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_clocks = collections.Counter()
    by_unit = collections.Counter()
    for _, stage, kind, launch, capture, end, delay in buffers:
        by_class[(stage, kind)][0] += 1
        by_class[(stage, kind)][1] += delay
        by_clocks[(launch, capture)] += 1
        by_unit[(kind, end.split("/")[0])] += 1
    unread = sum(1 for buffer in buffers if buffer[2] == "no timed path")
    print(f"\n{scene}: {len(buffers)} hold buffers, {unread} of them on no timed path")
    print("\nStage and endpoint class (cells, summed delay in ps)")
    for (stage, kind), (count, delay) in sorted(by_class.items()):
        print(f"  {stage:24s} {kind:24s} {count:6d} {delay:10.1f}")
    print("\nLaunch and capture clock")
    for (launch, capture), count in sorted(by_clocks.items()):
        print(f"  {launch:9s} {capture:9s} {count:6d}")
    print("\nEndpoint class and unit (largest ten)")
    for (kind, unit), count in by_unit.most_common(10):
        print(f"  {kind:24s} {unit:24s} {count:6d}")


def print_side_by_side(scenes, stages):
    print("\nWest port inputs and capture-to-SRAM writes (cells, summed delay in ps)")
    print(f"  {'scene':9s} {'stage':24s} {'west port':>17s} {'capture to SRAM':>17s} {'both':>17s}")
    print(f"  {'':9s} {'':24s}" + f" {'cells':>6s} {'delay ps':>10s}" * 3)
    for scene, buffers in scenes:
        for stage in stages + (["all stages"] if len(stages) > 1 else []):
            sums = {kind: [0, 0.0] for kind in SIDE_BY_SIDE}
            for _, buffer_stage, kind, *_, delay in buffers:
                if kind in sums and stage in (buffer_stage, "all stages"):
                    sums[kind][0] += 1
                    sums[kind][1] += delay
            both = [sum(sums[kind][0] for kind in SIDE_BY_SIDE), sum(sums[kind][1] for kind in SIDE_BY_SIDE)]
            cells = [f"{count:6d} {delay:10.1f}" for count, delay in [sums[kind] for kind in SIDE_BY_SIDE] + [both]]
            print(f"  {scene:9s} {stage:24s} {' '.join(cells)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listings", nargs="+", help="hold buffer listings written by checks/hold_buffers.tcl")
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME=FILE: a stage's DEF, or a list of the instance names that it added")
    args = parser.parse_args()

    stage_of = read_stages(args.stage)
    stages = list(dict.fromkeys(pair.partition("=")[0] for pair in args.stage)) + ["later"] if stage_of else ["all"]
    scenes = []
    for path in args.listings:
        print(f"Reading {path}")
        scenes.append((scene_name(path), read_listing(path, stage_of)))
    for scene, buffers in scenes:
        print_listing(scene, buffers)
    print_side_by_side(scenes, stages)


if __name__ == "__main__":
    main()
