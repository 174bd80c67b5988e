#!/usr/bin/env python3
"""Hold buffers by stage, clock pair and endpoint class."""

import argparse
import collections
import sys

DIVIDED = ("clk_half", "clk_qtr")
PORT_PREFIXES = ("smp_", "sched_", "est_", "apb_", "scan_", "test_mode")


def endpoint_class(launch, capture, start, end):
    if "/" not in start and start.startswith(PORT_PREFIXES) or "/" not in end:
        return "port"
    if "u_macro/" in end.replace("\\", ""):
        return "SRAM input"
    if end.rsplit("/", 1)[-1] in ("SI", "SE"):
        return "scan input"
    if launch == "clk_core" and capture in DIVIDED:
        return "clk_core into divided"
    if launch in DIVIDED and capture == "clk_core":
        return "divided into clk_core"
    return "other"


def read_stages(pairs):
    """Stage of each instance: the first DEF, earliest first, whose components hold it."""
    stage_of = {}
    for pair in pairs:
        stage, _, path = pair.partition("=")
        if not path:
            sys.exit(f"FAIL: stage '{pair}' is not NAME=DEF")
        inside = False
        found = 0
        with open(path) as lines:
            for line in lines:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    stage_of.setdefault(line.split()[1].replace("\\", ""), stage)
                    found += 1
        if found == 0:
            sys.exit(f"FAIL: {path} lists no components")
    return stage_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="hold buffer listing written by checks/hold_buffers.tcl")
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME=FILE: instance names present after a stage, earliest first")
    args = parser.parse_args()

    stage_of = read_stages(args.stage)
    by_class = collections.Counter()
    by_clocks = collections.Counter()
    by_unit = collections.Counter()
    unread = 0
    with open(args.listing) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"FAIL: {args.listing}:{number}: cannot read '{line.strip()}'")
            name, launch, capture, start, end = words
            stage = stage_of.get(name.replace("\\", ""), "later") if stage_of else "all"
            if launch == "-":
                unread += 1
                kind = "no timed path"
            else:
                kind = endpoint_class(launch, capture, start, end)
            by_class[(stage, kind)] += 1
            by_clocks[(launch, capture)] += 1
            by_unit[(kind, end.replace("\\", "").split("/")[0])] += 1
    total = sum(by_class.values())
    if total == 0:
        sys.exit(f"FAIL: {args.listing} lists no hold buffer")
    print(f"{total} hold buffers, {unread} of them on no timed path")
    print("\nStage and endpoint class")
    for (stage, kind), count in sorted(by_class.items()):
        print(f"  {stage:16s} {kind:24s} {count:6d}")
    print("\nLaunch and capture clock")
    for (launch, capture), count in sorted(by_clocks.items()):
        print(f"  {launch:9s} {capture:9s} {count:6d}")
    print("\nEndpoint class and unit (largest ten)")
    for (kind, unit), count in by_unit.most_common(10):
        print(f"  {kind:24s} {unit:24s} {count:6d}")


if __name__ == "__main__":
    main()
