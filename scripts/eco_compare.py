#!/usr/bin/env python3
"""Compare an ECO's routed DEF with the patched DEF that it started from.

Everything but the routing of the patch's nets must be byte-identical, and their new routing must
keep off the frozen layers."""

import argparse
import collections
import re
import sys

from def_sections import (Def, DefError, def_via_layers, lef_via_layers, plain, read_net_list, routing_layers,
                          split_net)


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return min(len(left), len(right))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="the patched DEF")
    parser.add_argument("--routed", required=True, help="the ECO's routed DEF")
    parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that define vias")
    parser.add_argument("--frozen-layers", nargs="+", required=True,
                        help="layers that no new wire or via may touch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = []

    def note(text):
        print(text)
        lines.append(text)

    def fail(text):
        note(f"FAIL: {text}")
        failures.append(text)

    patch = read_net_list(args.nets)
    patch_set = set(patch)
    patched = Def(args.patched)
    routed = Def(args.routed)
    note(f"patched DEF: {args.patched}")
    note(f"routed DEF:  {args.routed}")
    note(f"patch nets:  {len(patch)} ({args.nets})")
    note("")

    # Sections other than NETS, line for line
    note("Sections other than NETS")
    kinds_patched = [kind for kind, _, _ in patched.sections]
    kinds_routed = [kind for kind, _, _ in routed.sections]
    if kinds_patched != kinds_routed:
        fail(f"section order differs: {kinds_patched} against {kinds_routed}")
    else:
        for (kind, left, first), (_, right, _) in zip(patched.sections, routed.sections):
            if kind == "NETS":
                continue
            label = kind if kind != "text" else "lines outside the sections"
            if left == right:
                note(f"  {label:<28} {len(left):>9} lines  identical")
            else:
                index = first_difference(left, right)
                fail(f"section {label} differs at its line {index + 1}: "
                     f"{left[index][:80] if index < len(left) else '(end)'!r}")
    note("")

    # Nets other than the patch's, statement for statement
    note("NETS")
    before = [(plain(name), lines) for name, lines in patched.statements("NETS")]
    after = [(plain(name), lines) for name, lines in routed.statements("NETS")]
    if patched.section("NETS")[0] != routed.section("NETS")[0]:
        fail(f"NETS count line differs: {routed.section('NETS')[0]!r}")
    if [name for name, _ in before] != [name for name, _ in after]:
        fail("the NETS section holds other nets or another order")
    unknown = patch_set - {name for name, _ in before}
    if unknown:
        fail(f"patch nets not in the patched DEF: {' '.join(sorted(unknown))}")
    after_nets = dict(after)
    held_same = 0
    held_changed = []
    for name, statement in before:
        if name in patch_set:
            continue
        if after_nets.get(name) == statement:
            held_same += 1
        else:
            held_changed.append(name)
    note(f"  held nets identical: {held_same} of {held_same + len(held_changed)}")
    for name in held_changed[:20]:
        fail(f"held net {name} changed")
    if len(held_changed) > 20:
        fail(f"... and {len(held_changed) - 20} more held nets changed")

    # Patch nets: same connections, new routing off the frozen layers
    via_layers = lef_via_layers(args.lef)
    via_layers.update(def_via_layers(routed))
    frozen = set(args.frozen_layers)
    wire_use = collections.Counter()
    via_use = collections.Counter()
    rerouted = 0
    before_nets = dict(before)
    for name in patch:
        if name not in after_nets or name not in before_nets:
            continue
        old_header, old_routing = split_net(before_nets[name])
        new_header, new_routing = split_net(after_nets[name])
        old_header = [line.rstrip().rstrip(";").rstrip() for line in old_header]
        new_header = [line.rstrip().rstrip(";").rstrip() for line in new_header]
        if old_header != new_header:
            fail(f"patch net {name}: name, connections or properties changed")
        pins = len(re.findall(r"\( \S+ \S+ \)", " ".join(new_header)))
        if not new_routing:
            if pins > 1:
                fail(f"patch net {name}: not routed ({pins} pins)")
            continue
        if new_routing != old_routing:
            rerouted += 1
        layers, vias = routing_layers(new_routing)
        for layer in layers:
            wire_use[layer] += 1
        for via in vias:
            if via not in via_layers:
                fail(f"patch net {name}: via {via} is defined neither in the LEF nor in VIAS")
                continue
            layers |= via_layers[via]
            via_use[via] += sum(1 for line in new_routing if re.search(rf"\) {re.escape(via)}\b", line))
        touched = sorted(layers & frozen)
        if touched:
            fail(f"patch net {name}: routing on frozen layers {' '.join(touched)}")
    note(f"  patch nets routed anew: {rerouted} of {len(patch)}")
    note("  wire layers of the new routing (nets on each): "
         + ", ".join(f"{layer} {count}" for layer, count in sorted(wire_use.items())))
    note("  vias of the new routing (count): " + ", ".join(f"{via} {count}" for via, count in sorted(via_use.items())))
    note("")
    note("PASS" if not failures else f"FAIL: {len(failures)} differences")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(f"FAIL: {error}")
