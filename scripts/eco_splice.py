#!/usr/bin/env python3
"""Splice the new routing of an ECO's nets into the patched DEF."""

import argparse
import sys

from def_sections import Def, DefError, connections, plain, read_net_list, split_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="the patched DEF, whose nets the ECO's route started from")
    parser.add_argument("--routed", required=True, help="DEF of the route session, with the patch's nets routed")
    parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    patch = read_net_list(args.nets)
    if len(set(patch)) != len(patch):
        sys.exit("error: the net list names a net twice")
    print(f"Reading {args.patched} and {args.routed}")
    patched = Def(args.patched)
    routed = Def(args.routed)
    routed_nets = {plain(name): lines for name, lines in routed.statements("NETS")}

    # Take each patch net's routing from the route session
    # The patched DEF keeps its own name, connection and property lines, so that only the
    # routing can differ. A net whose connections differ between the two files stops the splice.
    new = {}
    for name in patch:
        if name not in routed_nets:
            sys.exit(f"error: patch net {name} is not among the routed session's nets")
        _, routing = split_net(routed_nets[name])
        new[name] = routing or None
    nets = patched.statements("NETS")
    found = set()
    body = [patched.section("NETS")[0]]
    for name, lines in nets:
        name = plain(name)
        if name not in new:
            body.extend(lines)
            continue
        found.add(name)
        header, _ = split_net(lines)
        routed_header, _ = split_net(routed_nets[name])
        if connections(header) != connections(routed_header):
            sys.exit(f"error: net {name} connects other pins in the two files")
        if new[name] is None:
            body.extend(lines)
            print(f"  {name}: no routing (a net of one pin)")
            continue
        header = list(header)
        header[-1] = header[-1].rstrip()
        if header[-1].endswith(";"):
            header[-1] = header[-1][:-1].rstrip()
        body.extend(header + new[name])
    missing = [name for name in patch if name not in found]
    if missing:
        sys.exit(f"error: patch nets missing from {args.patched}: {' '.join(missing)}")
    body.append(patched.section("NETS")[-1])

    with open(args.output, "w", newline="") as stream:
        sections = [body if kind == "NETS" else lines for kind, lines, _ in patched.sections]
        stream.write("\n".join(line for lines in sections for line in lines))
    print(f"Wrote {args.output}: routing of {len(patch)} nets spliced in")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(f"error: {error}")
