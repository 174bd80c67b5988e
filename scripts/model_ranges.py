#!/usr/bin/env python3
"""Range of each port group's arcs in the hand-off timing models, for the integration notes.

For each Liberty model given, prints each port group's least and most value of each kind of arc
(setup, hold, clock to output and its early form), over every table of every pin of the group, at
the tables' least input slew and load. It reads the models with the hand-off check's Liberty
reader (scripts/check_handoff.py) and fails where a group has no timed pin.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_handoff  # noqa: E402

GROUPS = [
    ("smp_data", r"smp_data\["),
    ("smp_valid, smp_start", r"smp_(valid|start)$"),
    ("sched_data, sched_valid", r"sched_(data\[|valid$)"),
    ("est_ready", r"est_ready$"),
    ("est_data, est_valid", r"est_(data\[|valid$)"),
    ("APB inputs", r"apb_(paddr|psel|penable|pwrite|pwdata)"),
    ("APB outputs", r"apb_(prdata|pready|pslverr)"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("models", nargs="+", help="Liberty timing models written by make handoff")
    args = parser.parse_args()
    for path in args.models:
        with open(path) as stream:
            unit = re.search(r'time_unit\s*:\s*"([^"]+)"', stream.read())
        if not unit or unit.group(1) != "1ps":
            sys.exit(f"FAIL: {path} gives times in {unit.group(1) if unit else 'no stated unit'}, not 1ps")
        library, pins = check_handoff.liberty_model(path)
        print(f"{path} ({library}), ps")
        for label, pattern in GROUPS:
            kinds = {}
            for name, pin in pins.items():
                if re.match(pattern, name):
                    for _, kind, values in pin["arcs"]:
                        kinds.setdefault(kind, []).extend(values)
            if not any(kinds.values()):
                sys.exit(f"FAIL: no timed pin in the group {label} of {path}")
            ranges = [f"{kind} {min(values):.1f} to {max(values):.1f}"
                      for kind, values in sorted(kinds.items()) if values]
            print(f"  {label:24s} " + "; ".join(ranges))


if __name__ == "__main__":
    main()
