#!/usr/bin/env python3
"""Netlist copy for eqcheck"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some outputs and cells.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop-cells", action="append", default=[], help="cell name prefix to leave out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Take each removed output out of the port list and declare it as a wire
    for port in args.remove_port:
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"eqcheck_netlist: {args.netlist} has no port {port}")
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_netlist: no output declaration of {port} in {args.netlist}")

    # Leave out cells such as taps and fill, which have no pins that carry logic
    dropped = 0
    for prefix in args.drop_cells:
        text, count = re.subn(rf"^\s*{re.escape(prefix)}\S*\s+\S+\s*\(\s*\);\s*\n|"
                              rf"^\s*{re.escape(prefix)}\S*\s+\S+\s*;\s*\n", "", text, flags=re.M)
        dropped += count

    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"eqcheck_netlist: wrote {args.copy}, {len(args.remove_port)} ports removed, {dropped} cells left out")


if __name__ == "__main__":
    main()
