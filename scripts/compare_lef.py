#!/usr/bin/env python3
"""Comparison of a block's LEF with the LEF that it replaces."""

import argparse
import sys

from check_handoff import LENGTH_TOLERANCE, Check, ViewError, lef_macro

SHOWN = 4


def shape_text(shape):
    layer, *box = shape
    return f"{layer} ({' '.join(f'{value:g}' for value in box)})"


def same_shape(first, second):
    return first[0] == second[0] and all(abs(a - b) <= LENGTH_TOLERANCE for a, b in zip(first[1:], second[1:]))


def unmatched(shapes, others):
    """The shapes that have no equal among others, each of which matches one shape at most."""
    left = list(others)
    missing = []
    for shape in shapes:
        match = next((index for index, other in enumerate(left) if same_shape(shape, other)), None)
        if match is None:
            missing.append(shape)
        else:
            left.pop(match)
    return missing


def compare_names(check, pins, reference_pins):
    check.step("Pin names")
    missing = sorted(set(reference_pins) - set(pins))
    added = sorted(set(pins) - set(reference_pins))
    check.test(not missing, f"pins of the reference that are missing ({len(missing)}): {', '.join(missing[:SHOWN])}")
    check.test(not added, f"pins that the reference lacks ({len(added)}): {', '.join(added[:SHOWN])}")
    print(f"  {len(pins)} pins, {len(reference_pins)} in the reference")


def compare(check, reference_path, path):
    reference_size, reference_pins = lef_macro(reference_path)
    size, pins = lef_macro(path)

    check.step("Outline")
    check.test(all(abs(a - b) <= LENGTH_TOLERANCE for a, b in zip(size, reference_size)),
               f"outline {size[0]:g} x {size[1]:g} um, where the reference has {reference_size[0]:g} x "
               f"{reference_size[1]:g} um")
    print(f"  {size[0]:g} x {size[1]:g} um")

    compare_names(check, pins, reference_pins)

    check.step("Pin layers and shapes")
    differing = []
    for name in sorted(set(pins) & set(reference_pins)):
        shapes = pins[name]["shapes"]
        reference_shapes = reference_pins[name]["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        reference_layers = sorted({shape[0] for shape in reference_shapes})
        lost = unmatched(reference_shapes, shapes)
        new = unmatched(shapes, reference_shapes)
        if layers != reference_layers:
            differing.append(f"pin {name}: layers {' '.join(layers)}, where the reference has "
                             f"{' '.join(reference_layers)}")
        elif lost:
            differing.append(f"pin {name}: shape {shape_text(lost[0])} of the reference is missing "
                             f"({len(lost)} missing, {len(new)} new)")
        elif new:
            differing.append(f"pin {name}: shape {shape_text(new[0])} is not in the reference ({len(new)} new)")
    for message in differing[:SHOWN]:
        check.test(False, message)
    check.test(len(differing) <= SHOWN, f"{len(differing)} pins in all differ in their layers or shapes")
    print(f"  {sum(len(pin['shapes']) for pin in pins.values())} pin shapes compared")


def pin_edges(size, pins):
    """Edge, layers and rectangle sizes of each signal pin, and the pins of each edge in order along it."""
    width, height = size
    placed, order = {}, {"west": [], "east": [], "south": [], "north": []}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        x0, y0, x1, y1 = pin["rectangles"][0]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": centre_x, "east": width - centre_x, "south": centre_y, "north": height - centre_y}
        edge = min(distances, key=distances.get)
        along = centre_y if edge in ("west", "east") else centre_x
        sizes = sorted((shape[0], round(shape[3] - shape[1], 4), round(shape[4] - shape[2], 4)) for shape in pin["shapes"])
        placed[name] = (edge, sorted({shape[0] for shape in pin["shapes"]}), sizes)
        order[edge].append((along, name))
    return placed, {edge: [name for along, name in sorted(found)] for edge, found in order.items()}


def compare_edges(check, reference_path, path, outline):
    """A LEF of a new outline against the one it derives from: the same pins on the same edges, in the
    same order along each edge, on the same layers and with the same shape sizes."""
    reference_size, reference_pins = lef_macro(reference_path)
    size, pins = lef_macro(path)

    check.step("Outline")
    check.test(all(abs(a - b) <= LENGTH_TOLERANCE for a, b in zip(size, outline)),
               f"outline {size[0]:g} x {size[1]:g} um, not the {outline[0]:g} x {outline[1]:g} um given")
    print(f"  {size[0]:g} x {size[1]:g} um, the reference {reference_size[0]:g} x {reference_size[1]:g} um")

    compare_names(check, pins, reference_pins)

    check.step("Pin edges, order, layers and shape sizes")
    placed, order = pin_edges(size, pins)
    reference_placed, reference_order = pin_edges(reference_size, reference_pins)
    differing = []
    for name in sorted(set(placed) & set(reference_placed)):
        edge, layers, sizes = placed[name]
        reference_edge, reference_layers, reference_sizes = reference_placed[name]
        if edge != reference_edge:
            differing.append(f"pin {name} is on the {edge} edge, where the reference has it on the {reference_edge}")
        elif layers != reference_layers:
            differing.append(f"pin {name}: layers {' '.join(layers)}, where the reference has {' '.join(reference_layers)}")
        elif sizes != reference_sizes:
            differing.append(f"pin {name}: shapes {sizes}, where the reference has {reference_sizes}")
    for message in differing[:SHOWN]:
        check.test(False, message)
    check.test(len(differing) <= SHOWN, f"{len(differing)} pins in all differ in their edge, layers or shapes")
    for edge, names in order.items():
        reference_names = reference_order[edge]
        first = next((index for index, (a, b) in enumerate(zip(names, reference_names)) if a != b), None)
        check.test(first is None and len(names) == len(reference_names),
                   f"the {edge} edge's pins differ in order from the reference's"
                   + (f" at place {first + 1} ({names[first]} against {reference_names[first]})" if first is not None else ""))
        print(f"  {edge}: {len(names)} pins, {names[0] if names else '-'} to {names[-1] if names else '-'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the LEF of the block that this one replaces")
    parser.add_argument("--lef", required=True, help="the LEF to compare")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a new outline in um: compare the pins' edges, order, layers and shape sizes alone")
    arguments = parser.parse_args()

    print(f"LEF {arguments.lef} against {arguments.reference}")
    check = Check()
    try:
        if arguments.outline:
            compare_edges(check, arguments.reference, arguments.lef, arguments.outline)
        else:
            compare(check, arguments.reference, arguments.lef)
    except (OSError, ValueError, ViewError) as error:
        print(f"LEF comparison FAILED: {error}")
        return 1
    if check.misses:
        print(f"LEF comparison FAILED: {check.misses} misses")
    elif arguments.outline:
        print("LEF comparison passed: the given outline, and the reference's pin names, edges, order, layers and "
              "shape sizes")
    else:
        print("LEF comparison passed: the outline, pin names, pin layers and pin shapes are the reference's")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
