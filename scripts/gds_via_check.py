#!/usr/bin/env python3
"""Check that a GDS holds every via of the DEF that it was streamed from.

A DEF streamed where the technology file's LEF paths do not resolve loses its vias with warnings
only, so each via of the DEF's nets and special nets is counted against the GDS's via cells."""

import argparse
import collections
import re
import sys

import klayout.db as db

from def_sections import Def, DefError

VIA_AT_POINT = re.compile(r"\) (\w+)(?: [NSEWF]{1,2})?\s*;?\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    design = Def(args.def_path)
    expected = collections.Counter()
    for section in ("NETS", "SPECIALNETS"):
        for line in design.section(section)[1:-1]:
            match = VIA_AT_POINT.search(line)
            if match and not match.group(1).isdigit():
                expected[match.group(1)] += 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            found[name[4:]] += instance.size()

    failed = False
    print(f"{'via':<36} {'DEF':>9} {'GDS':>9}")
    for via in sorted(set(expected) | set(found)):
        mark = "" if expected[via] == found[via] else "  differs"
        failed |= bool(mark)
        print(f"{via:<36} {expected[via]:>9} {found[via]:>9}{mark}")
    total = sum(expected.values())
    if total == 0:
        sys.exit(f"FAIL: {args.def_path} has no vias")
    if failed:
        sys.exit(f"FAIL: {args.gds} lacks vias of {args.def_path}")
    print(f"PASS: all {total} vias of the DEF are in the GDS")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(f"FAIL: {error}")
