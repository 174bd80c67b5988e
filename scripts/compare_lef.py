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


def compare(check, reference_path, path):
    reference_size, reference_pins = lef_macro(reference_path)
    size, pins = lef_macro(path)

    check.step("Outline")
    check.test(all(abs(a - b) <= LENGTH_TOLERANCE for a, b in zip(size, reference_size)),
               f"outline {size[0]:g} x {size[1]:g} um, where the reference has {reference_size[0]:g} x "
               f"{reference_size[1]:g} um")
    print(f"  {size[0]:g} x {size[1]:g} um")

    check.step("Pin names")
    missing = sorted(set(reference_pins) - set(pins))
    added = sorted(set(pins) - set(reference_pins))
    check.test(not missing, f"pins of the reference that are missing ({len(missing)}): {', '.join(missing[:SHOWN])}")
    check.test(not added, f"pins that the reference lacks ({len(added)}): {', '.join(added[:SHOWN])}")
    print(f"  {len(pins)} pins, {len(reference_pins)} in the reference")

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the LEF of the block that this one replaces")
    parser.add_argument("--lef", required=True, help="the LEF to compare")
    arguments = parser.parse_args()

    print(f"LEF {arguments.lef} against {arguments.reference}")
    check = Check()
    try:
        compare(check, arguments.reference, arguments.lef)
    except (OSError, ValueError, ViewError) as error:
        print(f"LEF comparison FAILED: {error}")
        return 1
    if check.misses:
        print(f"LEF comparison FAILED: {check.misses} misses")
    else:
        print("LEF comparison passed: the outline, pin names, pin layers and pin shapes are the reference's")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
