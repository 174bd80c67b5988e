#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write their lengths, their inversions and the places of the west bus
capture registers for the testbench."""

import argparse
import collections
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_")
GATE_CELL = re.compile(r"^AND2x\d+\w*_ASAP7_75t_")
CAPTURE_REGISTER = re.compile(r"^(u_capture/bus_(?:data\[\d+\]|valid|start))(?:\$\S*)?$")
CAPTURE_REGISTERS = [f"u_capture/bus_data[{bit}]" for bit in range(512)] + ["u_capture/bus_valid", "u_capture/bus_start"]
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+\w*_ASAP7_75t_")
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("CLK", "D", "SI", "SE")


class Unreadable(Exception):
    pass


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            directions[name] = {pin: re.search(r"DIRECTION\s+(\w+)", pin_body).group(1)
                                for pin, pin_body in pins if re.search(r"DIRECTION\s+(\w+)", pin_body)}
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r"^module\s+ppe\b.*?;(.*)^endmodule", text, re.M | re.S)
    if not body:
        raise Unreadable("no module ppe")
    instances = []
    aliases = []
    for statement in re.split(r";\s*\n", body.group(1)):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Unreadable(f"unparsed statement: {statement[:80]}")
        pins = {pin: net_name(net) for pin, net in
                re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3))}
        instances.append((instance.group(1), net_name(instance.group(2)), pins))
    return instances, aliases


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--record", required=True, help="log of the flow step that stitched the chains")
    parser.add_argument("--output", required=True)
    parser.add_argument("--order", help="file for the flops of each chain in shift order")
    options = parser.parse_args()

    try:
        print(f"Reading {options.netlist}")
        directions = read_directions(options.lef)
        instances, aliases = read_netlist(options.netlist)
        with open(options.record) as record_file:
            record = record_file.read()
    except (OSError, Unreadable) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"{len(instances)} instances, {len(aliases)} assignments")

    # Lengths that the flow recorded when it stitched the chains
    recorded = {int(chain): int(length) for chain, length in
                re.findall(r"^Chain\s+(\d+):\s+(\d+) flops, scan_in", record, re.M)}
    if sorted(recorded) != list(range(CHAINS)):
        print(f"FAIL: the record {options.record} names chains {sorted(recorded)}, not 0 to {CHAINS - 1}")
        return 1

    # Connect nets to their loads
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        if master not in directions:
            print(f"FAIL: no LEF view of {master}")
            return 1
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT" and net:
                loads[net].append((master, name, pin, pins))
    outputs = collections.defaultdict(list)
    for port, net in aliases:
        outputs[net].append(port)

    # Nets of the scan enable tree, through buffers
    enable_nets = {"scan_en"}
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for master, _, pin, pins in loads[net]:
            if re.match(r"^(BUF|HB\d)", master) and pin == "A" and pins.get("Y") not in enable_nets:
                enable_nets.add(pins["Y"])
                pending.append(pins["Y"])

    # Next stage of a chain: the scan flops or scan ports that a net reaches through buffers,
    # inverters and the scan_en gate on scan_out
    def next_stages(start):
        found = []
        pending = [(start, 0)]
        seen = {start}
        while pending:
            net, inversions = pending.pop()
            for port in outputs[net] + ([net] if re.match(r"^scan_out\[\d+\]$", net) else []):
                found.append(("port", port, inversions))
            for master, name, pin, pins in loads[net]:
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions, pins))
                    continue
                if PASS_CELL.match(master) and pin == "A":
                    output = pins.get("Y")
                    step = 1 if "INV" in master else 0
                elif GATE_CELL.match(master) and net not in enable_nets:
                    other = pins.get("B" if pin == "A" else "A")
                    if other not in enable_nets:
                        continue
                    output = pins.get("Y")
                    step = 0
                else:
                    continue
                if output and output not in seen:
                    seen.add(output)
                    pending.append((output, inversions + step))
        return found

    # Follow each chain from scan_in[i] to scan_out[i]
    lengths = []
    inverts = []
    orders = []
    failures = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                failures.append(f"chain {chain}: after {where} the chain goes on to {len(stages)} places: "
                                + ", ".join(stage[1] for stage in stages[:4]))
                break
            stage = stages[0]
            inversions += stage[2]
            if stage[0] == "port":
                if stage[1] != f"scan_out[{chain}]":
                    failures.append(f"chain {chain}: ends at {stage[1]}")
                break
            flops.append(stage[1])
            if len(flops) > 100000:
                failures.append(f"chain {chain}: does not end")
                break
            inversions += 1
            net = stage[3].get("QN")
        if len(flops) != recorded[chain]:
            failures.append(f"chain {chain}: {len(flops)} flops in the netlist, {recorded[chain]} in the record")
        lengths.append(len(flops))
        orders.append(flops)
        inverts.append(inversions % 2)
        print(f"  chain {chain:2d}: {len(flops):5d} flops, {'inverts' if inversions % 2 else 'keeps polarity'}")

    # Set aside the spare flops, and find every other scan flop on a chain
    # A spare has the prefix and its clock, D, SI and SE all on nets that tie cells alone drive.
    drivers = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net:
                drivers[net].append(master)
    tie_nets = {net for net, masters in drivers.items() if all(TIE_CELL.match(master) for master in masters)}
    chained = {flop for flops in orders for flop in flops}
    spares, live_spares, unchained = [], [], []
    for master, name, pins in instances:
        if not SCAN_FLOP.match(master):
            continue
        if name.startswith(SPARE_PREFIX):
            live = [f"{pin} on {pins.get(pin) or 'no net'}" for pin in SPARE_TIED_PINS if pins.get(pin) not in tie_nets]
            if not live:
                spares.append(name)
                continue
            live_spares.append(f"{name} ({', '.join(live)})")
        if name not in chained:
            unchained.append(name)
    print(f"Set aside {len(spares)} spare flops (prefix {SPARE_PREFIX}, clock, D, SI and SE tied)")
    if live_spares:
        print(f"{len(live_spares)} flops with the prefix have a live pin and are not set aside: "
              f"{', '.join(live_spares[:5])}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain: {', '.join(unchained[:5])}")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        more = f" and {len(failures) - 3} more" if len(failures) > 3 else ""
        print(f"FAIL: {len(failures)} chain faults: {'; '.join(failures[:3])}{more}")
        return 1

    # Find the west bus capture registers on the chains
    captures = {}
    for chain, flops in enumerate(orders):
        for position, flop in enumerate(flops):
            match = CAPTURE_REGISTER.match(flop)
            if match:
                if match.group(1) in captures:
                    print(f"FAIL: two flops of {match.group(1)} on the chains")
                    return 1
                captures[match.group(1)] = (flop, chain, position)
    missing = [register for register in CAPTURE_REGISTERS if register not in captures]
    if missing or len(captures) != len(CAPTURE_REGISTERS):
        print(f"FAIL: {len(captures)} capture registers on the chains, missing {', '.join(missing[:4]) or 'none'}")
        return 1
    capture_chains = sorted({captures[register][1] for register in CAPTURE_REGISTERS})
    print(f"{len(captures)} capture registers on chains {', '.join(map(str, capture_chains))}")

    # Write the testbench's tables and the capture registers' pin probes
    with open(options.output, "w") as output:
        output.write(f"// Generated by checks/scan_chains.py from {options.netlist}\n")
        output.write("localparam int CHAIN_LENGTH [16] = '{" + ", ".join(map(str, lengths)) + "};\n")
        output.write("localparam bit CHAIN_INVERTS [16] = '{" + ", ".join(map(str, inverts)) + "};\n")
        entries = [captures[register] for register in CAPTURE_REGISTERS]
        output.write(f"localparam int CAPTURE_CHAIN [{len(entries)}] = '{{"
                     + ", ".join(str(entry[1]) for entry in entries) + "};\n")
        output.write(f"localparam int CAPTURE_POSITION [{len(entries)}] = '{{"
                     + ", ".join(str(entry[2]) for entry in entries) + "};\n")
        output.write(f"localparam string CAPTURE_NAME [{len(entries)}] = '{{"
                     + ", ".join(f'"{register}"' for register in CAPTURE_REGISTERS) + "};\n")
        for index, (flop, _, _) in enumerate(entries):
            for pin, vector in (("D", "capture_d"), ("SI", "capture_si"), ("QN", "capture_qn")):
                output.write(f"assign {vector}[{index}] = dut.{reference(flop)}.{pin};\n")
    if options.order:
        with open(options.order, "w") as order:
            for chain, flops in enumerate(orders):
                for position, flop in enumerate(flops):
                    order.write(f"{chain} {position} {flop}\n")
    print(f"Chains traced, table in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
