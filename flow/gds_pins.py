#!/usr/bin/env python3
"""Copy the top cell's pin shapes onto the drawn metal of each layer in a GDS file."""

import argparse
import re
import sys

import klayout.db as db


def layer_map(tech_path):
    """Drawn and pin layer of each metal, from the layer map of a KLayout technology file."""
    with open(tech_path) as stream:
        text = stream.read()
    entries = dict(re.findall(r"'(\w+(?:\.\w+)?) : (\d+/\d+)'", text))
    layers = {}
    for name, spec in entries.items():
        pin = re.fullmatch(r"(M\d+)\.PIN", name)
        if pin and pin.group(1) in entries:
            layers[pin.group(1)] = (entries[pin.group(1)], spec)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    layers = layer_map(args.tech)
    if not layers:
        sys.exit(f"error: no metal and pin layers found in {args.tech}")
    print(f"Reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Merge each pin layer's shapes into the drawn layer under it
    copied = 0
    for metal, (drawn_spec, pin_spec) in sorted(layers.items()):
        drawn = layout.layer(*[int(value) for value in drawn_spec.split("/")])
        pin = layout.layer(*[int(value) for value in pin_spec.split("/")])
        shapes = top.shapes(pin)
        if shapes.size() == 0:
            continue
        top.shapes(drawn).insert(db.Region(shapes))
        print(f"  {metal}: {shapes.size()} pin shapes from {pin_spec} onto {drawn_spec}")
        copied += shapes.size()
    if copied == 0:
        sys.exit(f"error: {args.gds} has no pin shapes on any of {', '.join(sorted(layers))}")

    layout.write(args.gds)
    print(f"Wrote {args.gds} with {copied} pin shapes on the drawn metal")


if __name__ == "__main__":
    main()
