#!/usr/bin/env python3
"""SLVT share and core utilization of a layout."""

import argparse
import collections
import re
import sys

# Largest share of SLVT among the standard cells
SLVT_LIMIT = 0.28

PHYSICAL_CLASSES = (("fill", r"^FILLER"), ("tap", r"^TAPCELL"), ("decap", r"^DECAP"))
THRESHOLDS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"), ("SRAM", "_SRAM"))


# Cells that the flow adds, by name prefix
UNIT_PREFIXES = (("clkbuf", "clock trees"), ("clk_", "clock trees"), ("sram_clock", "clock trees"),
                 ("hold", "hold cells"), ("spare_", "spares"))


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        site = re.search(r"^\s*SITE\s+asap7sc7p5t\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)
        if site:
            sizes["site asap7sc7p5t"] = (float(site.group(1)), float(site.group(2)))
    return sizes


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("no UNITS line")
    scale = float(units.group(1))

    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale))
    if not rows:
        raise Unreadable("no ROW lines")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS announces {section.group(1)} instances, {len(components)} parsed")
    return rows, components


def unit_of(name):
    """Unit of an instance: its first level of hierarchy, or the kind of cell the flow added."""
    first = re.split(r"\\?/", name)[0]
    if first.endswith("_clock_buffer"):
        return "clock trees"
    if first.startswith("u_"):
        return first
    for prefix, unit in UNIT_PREFIXES:
        if first.startswith(prefix):
            return unit
    return "top and repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    try:
        print(f"Reading {len(options.lef)} LEF files")
        sizes = read_lef_sizes(options.lef)
        print(f"Reading {options.def_path}")
        rows, components = read_def(options.def_path)
    except (OSError, Unreadable) as error:
        print(f"FAIL: cannot read the layout: {error}")
        return 1

    # Core from the rows
    if "site asap7sc7p5t" not in sizes:
        print("FAIL: the LEF files define no asap7sc7p5t site")
        return 1
    row_height = sizes["site asap7sc7p5t"][1]
    core_x0 = min(row[1] for row in rows)
    core_y0 = min(row[2] for row in rows)
    core_x1 = max(row[1] + row[3] * row[5] for row in rows)
    core_y1 = max(row[2] + row[4] * row_height for row in rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    print(f"Core ({core_x0:.2f}, {core_y0:.2f}) to ({core_x1:.2f}, {core_y1:.2f}) from {len(rows)} rows, "
          f"{core_area:.0f} um2")

    # Sort the instances
    cells_by_threshold = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    physical = collections.Counter()
    macros = collections.Counter()
    used_area = 0.0
    unknown = set()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        kind = next((name for name, pattern in PHYSICAL_CLASSES if re.match(pattern, master)), None)
        if kind:
            physical[kind] += 1
            if kind == "tap":
                used_area += width * height
            continue
        if master.startswith("fakeram"):
            macros[master] += 1
            used_area += width * height
            continue
        threshold = next((name for name, suffix in THRESHOLDS if master.endswith("_ASAP7_75t" + suffix)), None)
        if threshold is None:
            unknown.add(master)
            continue
        cells_by_threshold[threshold] += 1
        units[unit_of(name)][threshold] += 1
        used_area += width * height
    if unknown:
        print(f"FAIL: {len(unknown)} masters have no size or no threshold: {', '.join(sorted(unknown)[:10])}")
        return 1

    # Report
    cells = sum(cells_by_threshold.values())
    if cells == 0:
        print("FAIL: no standard cells in the layout")
        return 1
    print(f"Standard cells: {cells} (fill, taps and decap left out)")
    for threshold, _ in THRESHOLDS:
        count = cells_by_threshold[threshold]
        print(f"  {threshold:5s} {count:7d}  {100.0 * count / cells:5.1f}%")
    print("Share by unit:")
    print(f"  {'unit':22s} {'cells':>7s} {'LVT':>7s} {'SLVT':>6s} {'SLVT %':>7s}")
    for unit in sorted(units):
        counts = units[unit]
        total = sum(counts.values())
        print(f"  {unit:22s} {total:7d} {counts['LVT']:7d} {counts['SLVT']:6d} {100.0 * counts['SLVT'] / total:7.2f}")
    print("Left out of the count: " + ", ".join(f"{kind} {physical[kind]}" for kind, _ in PHYSICAL_CLASSES))
    print("Macros: " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))
    utilization = used_area / core_area
    print(f"Core utilization {100.0 * utilization:.1f}% (cells, taps and macros over the core)")

    share = cells_by_threshold["SLVT"] / cells
    if share > SLVT_LIMIT:
        print(f"FAIL: SLVT share {100.0 * share:.1f}% above {100.0 * SLVT_LIMIT:.0f}%")
        return 1
    print(f"PASS: SLVT share {100.0 * share:.1f}% within {100.0 * SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
