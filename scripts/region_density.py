#!/usr/bin/env python3
"""Cell density by floorplan region of a placed layout."""

import argparse
import os
import sys

from check_floorplan import read_def, read_lef

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SAMPLE_BUFFER = ("u_sbuf_a0", "u_sbuf_b0", "u_sbuf_a1", "u_sbuf_b1")


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        if not component["master"].startswith("fakeram"):
            continue
        width, height = sizes[component["master"]]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        role = next((part for part in name.replace("\\", "").split("/") if part.startswith(("u_sbuf_", "u_pre_", "u_seed"))), name)
        boxes[role] = (x, y, x + width, y + height)
    return boxes


def regions(core, boxes):
    """The floorplan's bands: north and south of the sample-buffer block, its channel, and the band east of it."""
    core_x0, core_y0, core_x1, core_y1 = core
    block = [boxes[role] for role in SAMPLE_BUFFER]
    block_y0, block_y1 = min(box[1] for box in block), max(box[3] for box in block)
    west_x1 = max(boxes[role][2] for role in ("u_sbuf_a0", "u_sbuf_b0"))
    east_x0 = min(boxes[role][0] for role in ("u_sbuf_a1", "u_sbuf_b1"))
    east_x1 = max(boxes[role][2] for role in ("u_sbuf_a1", "u_sbuf_b1"))
    return [
        ("north band", (core_x0, block_y1, core_x1, core_y1)),
        ("south band", (core_x0, core_y0, core_x1, block_y0)),
        ("channel", (west_x1, block_y0, east_x0, block_y1)),
        ("middle band", (east_x1, block_y0, core_x1, block_y1)),
    ]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="a placed DEF")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    arguments = parser.parse_args()

    print(f"Reading {arguments.def_path}")
    try:
        lefs = [os.path.join(arguments.lef_dir, name) for name in sorted(os.listdir(arguments.lef_dir))
                if name.startswith("asap7sc7p5t_28_") or name in ("fakeram7_64x256.lef", "fakeram7_128x64.lef")]
        sizes, _ = read_lef(lefs)
        design = read_def(arguments.def_path)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 2
    if not design["rows"]:
        print("FAIL: the DEF has no rows")
        return 2
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    unplaced = [name for name, c in design["components"].items() if c["location"] is None]
    if unknown or unplaced:
        print(f"FAIL: {len(unknown)} masters without a LEF size, {len(unplaced)} instances not placed")
        return 2
    boxes = macro_boxes(design, sizes)
    missing = [role for role in SAMPLE_BUFFER if role not in boxes]
    if missing:
        print(f"FAIL: no sample-buffer macro {', '.join(missing)}")
        return 2

    rows = [(x, y, x + length, y + ROW_HEIGHT) for name, x, y, length in
            ((row[0], row[1], row[2], row[3]) for row in design["rows"])]
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[3] for row in rows)
    areas = {name: [0.0, 0.0, 0] for name, box in regions((x0, y0, x1, y1), boxes)}
    areas["all rows"] = [0.0, 0.0, 0]
    bands = regions((x0, y0, x1, y1), boxes)
    for row in rows:
        areas["all rows"][0] += (row[2] - row[0]) * ROW_HEIGHT
        for name, box in bands:
            areas[name][0] += overlap(row, box)
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(("fakeram", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        x, y = component["location"]
        centre = (x + width / 2, y + height / 2)
        areas["all rows"][1] += width * height
        areas["all rows"][2] += 1
        for band, box in bands:
            if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                areas[band][1] += width * height
                areas[band][2] += 1
                break

    print(f"{'region':<12} {'box (um)':<34} {'rows um2':>9} {'cells um2':>10} {'cells':>7} {'density':>8}")
    for name, (row_area, cell_area, count) in areas.items():
        box = next((box for band, box in bands if band == name), (x0, y0, x1, y1))
        text = f"{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}"
        density = f"{100 * cell_area / row_area:.1f}%" if row_area else "-"
        print(f"{name:<12} {text:<34} {row_area:9.1f} {cell_area:10.1f} {count:7d} {density:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
