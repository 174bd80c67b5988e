#!/usr/bin/env python3
"""Plant the faults of a case list in copies of an ECO's routed DEF.

Faults for the comparison are checked here, each against the comparison's own failure text.
Faults for the layout check are written to files and listed, for make to check."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from def_sections import Def, plain, read_net_list, split_net

COORDINATE = re.compile(r"\( (-?\d+) ")


def bump_first_coordinate(lines):
    for index, line in enumerate(lines):
        match = COORDINATE.search(line)
        if match:
            value = int(match.group(1)) + 1
            lines[index] = line[:match.start(1)] + str(value) + line[match.end(1):]
            return lines
    raise SystemExit("error: no coordinate to move")


class Faults:
    def __init__(self, routed, patch):
        self.design = Def(routed)
        self.patch = patch
        self.nets = [(plain(name), lines) for name, lines in self.design.statements("NETS")]
        self.held = next(name for name, lines in self.nets
                         if name not in patch and split_net(lines)[1])
        self.first_patch = next(name for name, lines in self.nets
                                if name in patch and split_net(lines)[1])

    def write(self, path, section, edit):
        """Write the DEF with one statement of a section (or the section itself) edited."""
        sections = []
        for kind, lines, _ in self.design.sections:
            if kind == section:
                lines = edit(list(lines))
            sections.append(lines)
        with open(path, "w", newline="") as stream:
            stream.write("\n".join(line for lines in sections for line in lines))

    def edit_net(self, name, change):
        def edit(section):
            body = [section[0]]
            for net, lines in self.design.statements("NETS"):
                if plain(net) == name:
                    lines = change(list(lines))
                    if lines is None:
                        continue
                body.extend(lines)
            return body + [section[-1]]
        return edit

    def plant(self, kind, path):
        held_routing = split_net(dict(self.nets)[self.held])[1]
        if kind == "held-wire-moved":
            self.write(path, "NETS", self.edit_net(self.held, bump_first_coordinate))
        elif kind == "held-net-dropped":
            self.write(path, "NETS", self.edit_net(self.held, lambda lines: None))
        elif kind in ("component-moved", "pin-moved", "power-wire-moved"):
            section = {"component-moved": "COMPONENTS", "pin-moved": "PINS",
                       "power-wire-moved": "SPECIALNETS"}[kind]
            self.write(path, section, lambda lines: lines[:1] + bump_first_coordinate(lines[1:]))
        elif kind == "patch-unrouted":
            def strip(lines):
                header, _ = split_net(lines)
                return header[:-1] + [header[-1].rstrip() + " ;"]
            self.write(path, "NETS", self.edit_net(self.first_patch, strip))
        elif kind == "patch-on-m8":
            def lift(lines):
                x, y = re.search(r"\( (-?\d+) (-?\d+) \)", " ".join(lines[-3:])).groups()
                return lines[:-1] + [lines[-1].rstrip(" ;"), f"      NEW M8 ( {x} {y} ) ( {int(x) + 400} * ) ;"]
            self.write(path, "NETS", self.edit_net(self.first_patch, lift))
        elif kind == "patch-reconnected":
            def drop_pin(lines):
                header, routing = split_net(lines)
                text = "\n".join(header)
                last = list(re.finditer(r" \( \S+ \S+ \)", text))[-1]
                return (text[:last.start()] + text[last.end():]).split("\n") + routing
            self.write(path, "NETS", self.edit_net(self.first_patch, drop_pin))
        elif kind == "patch-short":
            wire = next(line for line in held_routing if re.search(r"\) \( ", line))
            segment = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", wire).rstrip(" ;")
            self.write(path, "NETS", self.edit_net(
                self.first_patch, lambda lines: lines[:-1] + [lines[-1].rstrip(" ;"), f"      NEW {segment} ;"]))
        elif kind == "patch-open":
            def cut(lines):
                vias = [index for index, line in enumerate(lines) if re.search(r"\) VIA12\b", line)]
                index = vias[0]
                kept = lines[:index] + lines[index + 1:]
                kept[-1] = kept[-1].rstrip(" ;") + " ;"
                return kept
            self.write(path, "NETS", self.edit_net(self.first_patch, cut))
        else:
            raise SystemExit(f"error: unknown fault kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--layout-list", required=True, help="file that gets the faults for the layout check")
    parser.add_argument("--compare-args", nargs=argparse.REMAINDER, default=[],
                        help="further arguments of the comparison (LEF and frozen layers)")
    args = parser.parse_args()

    patch = set(read_net_list(args.nets))
    faults = Faults(args.routed, patch)
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    compare = Path(__file__).with_name("eco_compare.py")
    failed = 0
    layout = []
    with open(args.cases) as stream:
        cases = [line.split(None, 2) for line in stream if line.strip() and not line.startswith("#")]
    for kind, check, expected in cases:
        expected = expected.strip()
        path = out / f"{kind}.def"
        faults.plant(kind, path)
        if check == "layout":
            layout.append(f"{kind} {path} {expected}")
            print(f"{kind}: written for the layout check")
            continue
        result = subprocess.run([sys.executable, str(compare), "--patched", args.patched, "--routed", str(path),
                                 "--nets", args.nets, "--report", str(out / f"{kind}.rpt")] + args.compare_args,
                                capture_output=True, text=True)
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and any(expected in line for line in lines):
            print(f"{kind}: rejected ({lines[0][:100]})")
        else:
            print(f"{kind}: NOT rejected for '{expected}' (exit {result.returncode})")
            failed += 1
    with open(args.layout_list, "w") as stream:
        stream.write("".join(f"{entry}\n" for entry in layout))
    if failed:
        sys.exit(f"FAIL: the comparison passed {failed} faulty inputs")
    print("PASS: the comparison rejected every faulty input")


if __name__ == "__main__":
    main()
