#!/usr/bin/env python3
"""Picture of the layout by unit."""

import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

from floorplan import read_sizes

# Units in legend order: label, top-level instances, color
UNITS = [
    ("correlator", ["u_correlator"], 0x4E79A7),
    ("capture, sample buffer", ["u_capture", "u_sample_buffer"], 0xF28E2B),
    ("replay", ["u_replay"], 0xEDC948),
    ("interpolator, rotator", ["u_interp", "u_rotator"], 0xB07AA1),
    ("Jones multiplier", ["u_jones"], 0x59A14F),
    ("accumulate, preamble store", ["u_accum", "u_preamble_store"], 0xE15759),
    ("solver", ["u_solver"], 0x76B7B2),
    ("sequencer", ["u_sequencer"], 0xFF9DA7),
    ("APB, schedule queue", ["u_apb", "u_sched_queue"], 0x9C755F),
    ("seed table, output", ["u_seed_table", "u_output"], 0x8CD17D),
    ("reset, other", ["u_clock_reset"], 0xA0A0A0),
]
OTHER = len(UNITS) - 1
CLOCK = ("clock trees", 0x000000)
CONGESTION = ("congested (global route)", 0xD00000)
MACRO_FILL = 0xFFFFFF
DIE_FILL = 0xF4F4F4

# The divider flops start the divided clocks through a plain signal net, so the net search misses them.
DIVIDER = re.compile(r"^u_clock_reset/divider_count")
CLOCK_GATE_MASTERS = re.compile(r"^ICG")
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_SINK_PINS = {"CLK", "clk"}
MACRO_LABEL = re.compile(r"(u_sbuf_[ab][01]|u_pre_[01]|u_seed)/u_macro$")
WIDE_NET = 64

# Clock cells are drawn larger than life, since a buffer is about one pixel.
CLOCK_MARK = 1.2
CLOCK_WIRE = 0.35
CONGESTION_MARK = 1.0
LEGEND_WIDTH = 108.0
MARGIN = 3.0
TEXT_HEIGHT = 4.2
SCALE_BAR = 20.0


def statements(stream, section):
    """Statements of one DEF section, each joined onto one line."""
    for line in stream:
        if line.startswith(section + " "):
            break
    text = []
    for line in stream:
        if line.startswith("END " + section):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    components, nets = {}, {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = db.DBox(*[number / scale for number in numbers])
                break
        for statement in statements(stream, "COMPONENTS"):
            words = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placed:
                components[words[1].replace("\\", "")] = (
                    words[2], int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3))
        for statement in statements(stream, "NETS"):
            head, _, routing = statement.partition("+ ROUTED")
            name = head.split()[1].replace("\\", "")
            pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                    if instance != "PIN"]
            nets[name] = (pins, "+ USE CLOCK" in head, routing)
    if not components or not nets:
        raise SystemExit(f"{path} has no placed components or no nets")
    return die, scale, components, nets


def wire_boxes(routing, scale, width):
    """Boxes of the routed segments of one net, vias and patches left out."""
    boxes = []
    for segment in re.finditer(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", routing):
        x1, y1 = int(segment.group(1)), int(segment.group(2))
        x2 = x1 if segment.group(3) == "*" else int(segment.group(3))
        y2 = y1 if segment.group(4) == "*" else int(segment.group(4))
        boxes.append(db.DBox(min(x1, x2) / scale, min(y1, y2) / scale,
                             max(x1, x2) / scale, max(y1, y2) / scale).enlarged(width / 2, width / 2))
    return boxes


def assign_units(components, nets):
    """Unit of each cell: its hierarchy, else the unit that most of its net neighbours belong to."""
    unit_index = {top: index for index, (_, tops, _) in enumerate(UNITS) for top in tops}
    units = {instance: unit_index.get(instance.split("/")[0]) if "/" in instance else None
             for instance in components}

    # Collect the neighbours of cells outside the hierarchy
    # Wide nets (resets, scan enable, test mode) reach every unit, so they cast no vote.
    neighbours = collections.defaultdict(list)
    for pins, is_clock, _ in nets.values():
        if is_clock or len(pins) > WIDE_NET:
            continue
        members = [instance for instance, _ in pins]
        for instance in members:
            if units[instance] is None:
                neighbours[instance].extend(member for member in members if member != instance)

    # Repeat, so that chains of repair buffers take the unit from their ends
    for _ in range(8):
        found = {}
        for instance, members in neighbours.items():
            if units[instance] is not None:
                continue
            votes = collections.Counter(units[member] for member in members if units[member] is not None)
            if votes:
                found[instance] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
    for instance, unit in units.items():
        if unit is None:
            units[instance] = OTHER
    return units


def clock_cells(components, nets):
    cells = {instance for instance, (master, *_) in components.items()
             if DIVIDER.match(instance) or CLOCK_GATE_MASTERS.match(master)}
    for pins, is_clock, _ in nets.values():
        if is_clock:
            cells.update(instance for instance, pin in pins if pin not in CLOCK_SINK_PINS)
    return cells


def read_congestion(path):
    """Global-route cells over their adjusted capacity, as boxes, from the router's congestion report."""
    boxes, entries = [], 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("violation type:"):
                entries += 1
            elif line.strip().startswith("bbox"):
                found = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if not found:
                    raise ValueError(f"{path}:{number}: unreadable box '{line.strip()}'")
                boxes.append(db.DBox(*(float(value) for value in found.groups())))
    if len(boxes) != entries:
        raise ValueError(f"{path}: {entries} entries but {len(boxes)} boxes")
    return boxes


def add_text(cell, layer, text, x, y, height, centre=False):
    generator = db.TextGenerator.default_generator()
    dbu = cell.layout().dbu
    region = generator.text(text, dbu, height / (generator.height() * generator.dbu()))
    box = region.bbox()
    shift_x = round(x / dbu) - (box.center().x if centre else box.left)
    shift_y = round(y / dbu) - (box.center().y if centre else box.bottom)
    cell.shapes(layer).insert(region.moved(shift_x, shift_y))


def main():
    parser = argparse.ArgumentParser(description="Draw the layout with its cells colored by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=780, help="picture width in pixels")
    parser.add_argument("--congestion", help="the global router's congestion report, drawn over the cells")
    args = parser.parse_args()
    congestion = []
    if args.congestion:
        print(f"Reading {args.congestion}")
        congestion = read_congestion(args.congestion)
        print(f"  {len(congestion)} global-route cells over their adjusted capacity")

    print(f"Reading cell sizes from {args.lef_dir}")
    sizes = read_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    print(f"Reading {args.def_path}")
    die, scale, components, nets = read_def(args.def_path)
    print(f"  {len(components)} components, {len(nets)} nets")

    # Sort cells into units and clock trees
    units = assign_units(components, nets)
    clocks = clock_cells(components, nets)
    counts = collections.Counter()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ppe")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    clock_layer = layout.layer(9, 0)
    congestion_layer = layout.layer(8, 0)
    for box in congestion:
        top.shapes(congestion_layer).insert(box.enlarged(CONGESTION_MARK / 2, CONGESTION_MARK / 2))
    top.shapes(die_layer).insert(die)

    # Draw cells and macros
    for instance, (master, x, y, orientation) in components.items():
        if SKIPPED_MASTERS.match(master):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        label = MACRO_LABEL.search(instance)
        if label:
            top.shapes(macro_layer).insert(box)
            add_text(top, label_layer, label.group(1), box.center().x, box.center().y,
                     TEXT_HEIGHT * min(1.0, box.width() / 24), centre=True)
        elif instance in clocks:
            top.shapes(clock_layer).insert(db.DBox(box.center(), box.center()).enlarged(CLOCK_MARK / 2, CLOCK_MARK / 2))
            counts["clock"] += 1
        else:
            top.shapes(unit_layers[units[instance]]).insert(box)
            counts[units[instance]] += 1
    for index, (name, _, _) in enumerate(UNITS):
        print(f"  {name:24} {counts[index]:6} cells")
    print(f"  {CLOCK[0]:24} {counts['clock']:6} cells")

    # Draw the clock wires above the leaf buffers, where the trees branch
    clock_nets = 0
    for pins, is_clock, routing in nets.values():
        if is_clock and all(pin not in CLOCK_SINK_PINS for _, pin in pins):
            for box in wire_boxes(routing, scale, CLOCK_WIRE):
                top.shapes(clock_layer).insert(box)
            clock_nets += 1
    print(f"  {clock_nets} clock nets above the leaves drawn with their wires")

    # Write the legend to the right of the die
    x = die.right + MARGIN * 2
    y = die.top - TEXT_HEIGHT * 1.5
    entries = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(UNITS)]
    entries.append((CLOCK[0], clock_layer))
    if congestion:
        entries.append((CONGESTION[0], congestion_layer))
    for name, layer in entries:
        top.shapes(layer).insert(db.DBox(x, y, x + TEXT_HEIGHT * 1.4, y + TEXT_HEIGHT * 1.2))
        add_text(top, label_layer, name, x + TEXT_HEIGHT * 2.2, y + TEXT_HEIGHT * 0.1, TEXT_HEIGHT)
        y -= TEXT_HEIGHT * 2.2
    top.shapes(macro_layer).insert(db.DBox(x, y, x + TEXT_HEIGHT * 1.4, y + TEXT_HEIGHT * 1.2))
    add_text(top, label_layer, "SRAM macro", x + TEXT_HEIGHT * 2.2, y + TEXT_HEIGHT * 0.1, TEXT_HEIGHT)

    # Add a scale bar below the legend
    y = die.bottom + MARGIN
    top.shapes(label_layer).insert(db.DBox(x, y, x + SCALE_BAR, y + 0.8))
    add_text(top, label_layer, f"{SCALE_BAR:.0f} um", x + SCALE_BAR + TEXT_HEIGHT, y - TEXT_HEIGHT * 0.3, TEXT_HEIGHT)

    # Set the colors and draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(die_layer, DIE_FILL, 0x606060, 1), (macro_layer, MACRO_FILL, 0x000000, 2)]
    styles += [(layer, color, color, 0) for layer, (_, _, color) in zip(unit_layers, UNITS)]
    styles += [(clock_layer, CLOCK[1], CLOCK[1], 0), (congestion_layer, CONGESTION[1], CONGESTION[1], 0),
               (label_layer, 0x000000, 0x000000, 0)]
    for layer, fill, frame, line_width in styles:
        info = layout.get_info(layer)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(die.left - MARGIN, die.bottom - MARGIN, die.right + LEGEND_WIDTH, die.top + MARGIN)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, frame, False)
    print(f"Wrote {args.output} ({args.width} x {height} pixels, {os.path.getsize(args.output) // 1024} kB)")


if __name__ == "__main__":
    main()
