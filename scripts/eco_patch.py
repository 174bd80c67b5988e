#!/usr/bin/env python3
"""Spare-cell patch of a metal-only ECO, from its logic change and the base DEF."""

import argparse
import itertools
import re
import sys
import tomllib

# Spare gates by the cell function that a change asks for
# Each entry gives the start of the master's name (any drive strength and threshold), the output
# pin, the input pins in order, and the tie that leaves an unused input without effect.
GATES = {
    "NAND4": ("NAND4x", "Y", ("A", "B", "C", "D"), "high"),
    "NOR4": ("NOR4x", "Y", ("A", "B", "C", "D"), "low"),
    "NAND2": ("NAND2x", "Y", ("A", "B"), "high"),
    "NOR2": ("NOR2x", "Y", ("A", "B"), "low"),
    "AND2": ("AND2x", "Y", ("A", "B"), "high"),
    "OR2": ("OR2x", "Y", ("A", "B"), "low"),
    "INV": ("INVx", "Y", ("A",), None),
    "BUF": ("BUFx", "Y", ("A",), None),
}
TIE_ROLES = {"low": "tie_low", "high": "tie_high"}
TIE_PINS = {"low": "L", "high": "H"}
SPARE_NAME = re.compile(r"^spare_(\d{3})_(\w+)$")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(paths):
    """Size and pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                    macro = None
    return macros


def read_def(path):
    """Components with their places, and each net's connections."""
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = words
            else:
                statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name = unescape(statement[1])
                place = statement.index("(") if "(" in statement else None
                if place is None:
                    fail(f"component {name} has no place in {path}")
                components[name] = {
                    "master": statement[2],
                    "x": float(statement[place + 1]) / units,
                    "y": float(statement[place + 2]) / units,
                }
            else:
                name = unescape(statement[1])
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((unescape(statement[index + 1]), statement[index + 2]))
                    index += 4
                nets[name] = pins
            statement = []
    return components, nets


class Layout:
    """The base netlist with places, as far as the patch needs it."""

    def __init__(self, def_path, lef_paths):
        self.macros = read_lefs(lef_paths)
        self.components, self.nets = read_def(def_path)
        self.net_of = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        if instance not in self.components:
            fail(f"instance {instance} is not in the base DEF")
        return self.components[instance]["master"]

    def direction(self, instance, pin):
        master = self.macros.get(self.master(instance))
        if master is None:
            fail(f"master {self.master(instance)} of {instance} is in no LEF")
        return master["pins"].get(pin, "INPUT")

    def centre(self, instance):
        component = self.components[instance]
        width, height = self.macros[component["master"]]["size"]
        return (component["x"] + width / 2.0, component["y"] + height / 2.0)

    def is_register(self, instance):
        master = self.macros[self.master(instance)]
        return "CLK" in master["pins"] or master["size"][0] > 10.0

    def input_nets(self, instance):
        pins = self.macros[self.master(instance)]["pins"]
        return [self.net_of[(instance, pin)] for pin, direction in pins.items()
                if direction == "INPUT" and (instance, pin) in self.net_of]

    def fan_in(self, nets):
        """Combinational instances behind the nets, up to registers and ports."""
        cone = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.is_register(driver[0]) or driver[0] in cone:
                continue
            cone.add(driver[0])
            pending.extend(self.input_nets(driver[0]))
        return cone


def register_instance(layout, base, bit):
    """The flop of bit N of a register, whatever suffix synthesis gave its name."""
    stem = f"{base}[{bit}]"
    found = [name for name in layout.components if name == stem or name.startswith(stem + "$")]
    if len(found) != 1:
        fail(f"register {stem} matches {len(found)} instances in the base DEF")
    return found[0]


def existing_pin(layout, text):
    instance, pin = text.rsplit("/", 1)
    if (instance, pin) not in layout.net_of:
        fail(f"pin {text} is not connected in the base DEF")
    return instance, pin


class Patch:
    """New gates, moved pins and ties, before spares are chosen."""

    def __init__(self, layout):
        self.layout = layout
        self.gates = []
        self.moves = []
        self.ties = []
        self.new_nets = set()

    def gate(self, name, function, inputs, output, late=False):
        if function not in GATES:
            fail(f"gate {name}: no spare of function {function}")
        if len(inputs) > len(GATES[function][2]):
            fail(f"gate {name}: {len(inputs)} inputs for a {function}")
        self.gates.append({"name": name, "function": function, "inputs": inputs, "output": output,
                           "late": late})
        self.new_nets.add(output)

    def move(self, instance, pin, new_net):
        self.moves.append((instance, pin, self.layout.net_of[(instance, pin)], new_net))

    def check_net(self, net, where):
        if net not in self.new_nets and net not in self.layout.nets:
            fail(f"{where}: net {net} is not in the base DEF")
        if net in self.layout.nets and net not in self.layout.driver:
            fail(f"{where}: net {net} has no driver in the base DEF")


def add_counter(patch, entry):
    """All-ones detect on a counter, a gate on its increment and optionally a carry skip."""
    layout = patch.layout
    name = entry["name"]
    width = entry["width"]
    if entry.get("stored") != "inverted":
        fail(f"counter {name}: only registers that hold the count inverted on QN are supported")
    registers = [register_instance(layout, entry["registers"], bit) for bit in range(width)]
    bits = [layout.net_of[(register, entry.get("output_pin", "QN"))] for register in registers]
    increment = entry["increment"]
    patch.check_net(increment, f"counter {name}")

    # Find the increment's pins inside the counter's next-state logic
    cone = layout.fan_in([layout.net_of[(register, "D")] for register in registers])
    pins = [(instance, pin) for instance, pin in layout.nets[increment]
            if instance in cone and layout.direction(instance, pin) == "INPUT"]
    if not pins:
        fail(f"counter {name}: increment {increment} feeds none of the counter's next-state logic")
    if layout.fan_in([increment]) & layout.fan_in(bits) or any(bit == increment for bit in bits):
        fail(f"counter {name}: increment {increment} depends on the counter")
    for bit in bits:
        if not any(instance in cone for instance, _ in layout.nets[bit]):
            fail(f"counter {name}: bit net {bit} does not feed the counter's next-state logic")

    # Detect all ones in groups of four, then over the groups
    stem = f"eco1_{entry['registers'].rsplit('/', 1)[-1]}"
    groups = [bits[index:index + 4] for index in range(0, width, 4)]
    group_nets = []
    for index, group in enumerate(groups):
        group_nets.append(f"{stem}_ones{index}")
        patch.gate(f"{name} ones {index * 4}-{index * 4 + len(group) - 1}", "NOR4", group, group_nets[-1])
    patch.gate(f"{name} not full", "NAND4", group_nets, f"{stem}_not_full")

    # Gate the increment, or for a late increment an early count input of the carry's first gate
    # A pin listed under carry_pins must be an input of an AND-type gate that starts the carry, so
    # that gating it with the detect holds every bit above it. The increment's other pins still
    # take the gated increment.
    held = [existing_pin(layout, text) for text in entry.get("carry_pins", [])]
    for instance, pin in held:
        if instance not in cone:
            fail(f"counter {name}: {instance}/{pin} is outside the counter's next-state logic")
        held_net = f"{stem}_{pin.lower()}_held"
        patch.gate(f"{name} carry input {pin}", "AND2", [layout.net_of[(instance, pin)], f"{stem}_not_full"],
                   held_net, late=True)
        patch.move(instance, pin, held_net)
    held_instances = {instance for instance, _ in held}
    pins = [(instance, pin) for instance, pin in pins if instance not in held_instances]
    patch.gate(f"{name} increment", "AND2", [increment, f"{stem}_not_full"], f"{stem}_increment", late=True)
    for instance, pin in pins:
        patch.move(instance, pin, f"{stem}_increment")

    # Skip the carry past the low bits
    # The gated increment ripples through the low bits behind the detect, which would put the
    # detect's delay ahead of the whole adder. The upper bits take their carry from a copy built
    # from the increment and the group detects instead (the same value, as both are low when the
    # counter is full).
    if "carry" not in entry:
        return
    carry = entry["carry"]
    low_groups = entry["carry_bit"] // 4
    if entry["carry_bit"] % 4 or not 1 <= low_groups <= 2:
        fail(f"counter {name}: the carry must enter bit 4 or 8")
    patch.check_net(carry, f"counter {name}")
    carry_pins = [(instance, pin) for instance, pin in layout.nets[carry]
                  if instance in cone and layout.direction(instance, pin) == "INPUT"]
    if not carry_pins:
        fail(f"counter {name}: carry {carry} feeds none of the counter's next-state logic")
    high_nets = group_nets[low_groups:]
    patch.gate(f"{name} upper not full", "NAND2" if len(high_nets) == 2 else "NAND4", high_nets,
               f"{stem}_upper_not_full")
    patch.gate(f"{name} carry inverted", "NAND4", [increment, *group_nets[:low_groups], f"{stem}_upper_not_full"],
               f"{stem}_carry_n")
    patch.gate(f"{name} carry", "INV", [f"{stem}_carry_n"], f"{stem}_carry")
    for instance, pin in carry_pins:
        patch.move(instance, pin, f"{stem}_carry")


def add_gate(patch, entry):
    for net in entry["inputs"]:
        patch.check_net(net, f"gate {entry['name']}")
    patch.gate(entry["name"], entry["function"], entry["inputs"], entry["output"])
    for text in entry["moves"]:
        instance, pin = existing_pin(patch.layout, text)
        patch.move(instance, pin, entry["output"])


def add_tie(patch, entry):
    instance, pin = existing_pin(patch.layout, entry["pin"])
    if entry["value"] not in (0, 1):
        fail(f"tie {entry['pin']}: value must be 0 or 1")
    patch.ties.append({"name": entry["name"], "instance": instance, "pin": pin,
                       "tie": "high" if entry["value"] else "low"})


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(places):
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


def spare_pool(layout):
    """Free spares by master, with their clusters' tie nets."""
    pool = {}
    ties = {}
    for instance, component in layout.components.items():
        match = SPARE_NAME.match(instance)
        if not match:
            continue
        cluster, role = match.groups()
        if role in TIE_ROLES.values():
            pin = TIE_PINS["low" if role == "tie_low" else "high"]
            net = layout.net_of.get((instance, pin))
            if net is None:
                fail(f"tie cell {instance} drives no net")
            ties[(cluster, "low" if role == "tie_low" else "high")] = (instance, net)
            continue
        outputs = [pin for pin, direction in layout.macros[component["master"]]["pins"].items()
                   if direction == "OUTPUT"]
        if any((instance, pin) in layout.net_of for pin in outputs):
            continue
        pool.setdefault(component["master"], []).append(instance)
    return pool, ties


def choose_spares(patch):
    """Nearest free spare of the right function for each gate, lowest level first.

    A gate goes near the existing cells that it joins (drivers of its inputs, cells of its moved
    pins), so that a gate on a late path such as an increment adds little wire to it. A gate that
    joins only other new gates goes near those placed so far, on either side. The gates on an
    increment's path take their spares first, and after them the pair of gate and spare that lie
    closest is taken first.
    """
    layout = patch.layout
    pool, ties = spare_pool(layout)
    if not pool:
        fail("the base DEF has no free spare cells (instances spare_NNN_role)")
    producer = {gate["output"]: gate for gate in patch.gates}
    sinks = {}
    for instance, pin, _, new_net in patch.moves:
        sinks.setdefault(new_net, []).append(instance)

    def level(gate):
        below = [level(producer[net]) for net in gate["inputs"] if net in producer]
        return 1 + max(below) if below else 0

    chosen = {}
    taken = set()

    # Gates on an increment's path first. Each one's cost is its wire to the driver of the step plus
    # its wire to the pins it takes over, and of the spares near them the assignment with the lowest
    # highest cost wins, then the lowest total.
    late = [gate for gate in patch.gates if gate["late"]]
    for function in sorted({gate["function"] for gate in late}):
        gates = [gate for gate in late if gate["function"] == function]
        ends = []
        for gate in gates:
            drivers = [layout.centre(layout.driver[net][0]) for net in gate["inputs"] if net not in producer]
            loads = [layout.centre(instance) for instance in sinks.get(gate["output"], [])]
            if not drivers or not loads:
                fail(f"gate {gate['name']} is on an increment's path but lacks an existing driver or load")
            ends.append((centroid(drivers), centroid(loads)))

        def cost(spare, end):
            return manhattan(layout.centre(spare), end[0]) + manhattan(layout.centre(spare), end[1])

        free = [spare for master, spares in pool.items() if master.startswith(GATES[function][0])
                for spare in spares if spare not in taken]
        # Each gate's nearest spares, up to ten in all, keep the search to a moment
        ranked = [sorted(free, key=lambda spare: (cost(spare, end), spare)) for end in ends]
        candidates = set()
        for nearest in range(len(free)):
            grown = candidates | {spares[nearest] for spares in ranked}
            if len(grown) > max(10, len(gates)) and len(candidates) >= len(gates):
                break
            candidates = grown
        best = None
        for assignment in itertools.permutations(sorted(candidates), len(gates)):
            costs = [cost(spare, end) for spare, end in zip(assignment, ends)]
            score = (round(max(costs), 3), round(sum(costs), 3), assignment)
            if best is None or score < best:
                best = score
        if best is None:
            fail(f"not enough free spares for the {function} gates on the increments' paths")
        for gate, spare in zip(gates, best[2]):
            chosen[gate["name"]] = spare
            gate["spare"] = spare
            taken.add(spare)

    # Then the rest, lowest level first
    stages = []
    for depth in sorted({level(gate) for gate in patch.gates}):
        stages.append([gate for gate in patch.gates if level(gate) == depth and not gate["late"]])
    for pending in stages:
        while pending:
            best = None
            for gate in pending:
                existing = [layout.centre(layout.driver[net][0]) for net in gate["inputs"] if net not in producer]
                existing += [layout.centre(instance) for instance in sinks.get(gate["output"], [])]
                new_gates = [layout.centre(chosen[producer[net]["name"]]) for net in gate["inputs"]
                             if net in producer and producer[net]["name"] in chosen]
                new_gates += [layout.centre(chosen[other["name"]]) for other in patch.gates
                              if gate["output"] in other["inputs"] and other["name"] in chosen]
                if not existing and not new_gates:
                    fail(f"gate {gate['name']} joins no existing cell and no placed gate")
                anchor = centroid(existing or new_gates)
                prefix = GATES[gate["function"]][0]
                for master, spares in pool.items():
                    if not master.startswith(prefix):
                        continue
                    for spare in spares:
                        if spare in taken:
                            continue
                        distance = manhattan(layout.centre(spare), anchor)
                        if best is None or (distance, spare) < (best[0], best[2]):
                            best = (distance, gate, spare)
            if best is None:
                fail(f"no free spare left for {pending[0]['function']} ({pending[0]['name']})")
            _, gate, spare = best
            chosen[gate["name"]] = spare
            gate["spare"] = spare
            taken.add(spare)
            pending.remove(gate)

    # Record each gate's distance to the cells it joins, new gates on either side included
    for gate in patch.gates:
        place = layout.centre(gate["spare"])
        existing = [layout.centre(layout.driver[net][0]) for net in gate["inputs"] if net not in producer]
        existing += [layout.centre(instance) for instance in sinks.get(gate["output"], [])]
        new_gates = [layout.centre(producer[net]["spare"]) for net in gate["inputs"] if net in producer]
        new_gates += [layout.centre(other["spare"]) for other in patch.gates if gate["output"] in other["inputs"]]
        gate["distance"] = manhattan(place, centroid(existing or new_gates))
        gate["farthest"] = max(manhattan(place, other) for other in existing + new_gates)

    # Ties come from the nearest cluster's tie cell
    for tie in patch.ties:
        place = layout.centre(tie["instance"])
        options = sorted((manhattan(layout.centre(cell), place), cell, net)
                         for (cluster, value), (cell, net) in ties.items() if value == tie["tie"])
        if not options:
            fail(f"no spare tie cell for {tie['name']}")
        tie["distance"], tie["cell"], tie["net"] = options[0]
        patch.moves.append((tie["instance"], tie["pin"], layout.net_of[(tie["instance"], tie["pin"])], tie["net"]))
    return ties


def spare_pins(patch, gate, ties):
    """Every pin of a used spare with its old and new net."""
    layout = patch.layout
    spare = gate["spare"]
    _, output, inputs, unused = GATES[gate["function"]]
    cluster = SPARE_NAME.match(spare).group(1)
    rows = []
    for index, pin in enumerate(inputs):
        old = layout.net_of.get((spare, pin))
        if old is None:
            fail(f"spare {spare} input {pin} is on no tie net")
        if index < len(gate["inputs"]):
            new = gate["inputs"][index]
        else:
            new = ties[(cluster, unused)][1]
        rows.append((spare, pin, old, new))
    rows.append((spare, output, "-", gate["output"]))
    return rows


def write_patch(patch, ties, path, sources):
    layout = patch.layout
    lines = [f"# Generated by scripts/eco_patch.py from {sources}; do not edit, regenerate",
             "# spare: instance, master, gate, distance to the centre of the existing cells it joins (or of the"
             " new gates, if it joins none) and to the farthest cell it joins (um, Manhattan)",
             "# pin: spare instance, pin, old net, new net (every pin of a used spare; '-' for no net)",
             "# move: instance, pin, old net, new net (existing cells)",
             "# net: new net, driver instance, driver pin",
             "# touched: net, what changes on it"]
    for gate in patch.gates:
        lines.append("\t".join(["spare", gate["spare"], layout.master(gate["spare"]), gate["name"],
                                f"{gate['distance']:.2f}", f"{gate['farthest']:.2f}"]))
    for tie in patch.ties:
        lines.append("\t".join(["spare", tie["cell"], layout.master(tie["cell"]), tie["name"],
                                f"{tie['distance']:.2f}", f"{tie['distance']:.2f}"]))
    pin_rows = []
    for gate in patch.gates:
        pin_rows.extend(spare_pins(patch, gate, ties))
    for tie in patch.ties:
        pin = TIE_PINS[tie["tie"]]
        pin_rows.append((tie["cell"], pin, tie["net"], tie["net"]))
    for row in pin_rows:
        lines.append("\t".join(["pin", *row]))
    for row in patch.moves:
        lines.append("\t".join(["move", *row]))
    for gate in patch.gates:
        lines.append("\t".join(["net", gate["output"], gate["spare"], GATES[gate["function"]][1]]))

    # Touched nets: new ones, and every net that loses or gains a pin
    touched = {}
    for _, _, old, new in pin_rows + patch.moves:
        if old == new:
            continue
        if old != "-":
            touched.setdefault(old, set()).add("loses pins")
        touched.setdefault(new, set()).add("new" if new in patch.new_nets else "gains pins")
    for net in sorted(touched):
        lines.append("\t".join(["touched", net, ", ".join(sorted(touched[net]))]))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return touched


def find_increments(layout, entry):
    """Nets that enter a counter's next-state logic from outside it, for writing a change."""
    width = entry["width"]
    registers = [register_instance(layout, entry["registers"], bit) for bit in range(width)]
    bits = {layout.net_of[(register, "QN")] for register in registers}
    cone = layout.fan_in([layout.net_of[(register, "D")] for register in registers])
    counter_logic = {instance for instance in cone if any(net in bits for net in layout.input_nets(instance))}

    # Grow the set of cells that see a counter bit
    changed = True
    while changed:
        changed = False
        for instance in cone - counter_logic:
            if any(layout.driver.get(net, ("", ""))[0] in counter_logic for net in layout.input_nets(instance)):
                counter_logic.add(instance)
                changed = True
    entering = {}
    for instance in counter_logic:
        for net in layout.input_nets(instance):
            driver = layout.driver.get(net, ("", ""))[0]
            if net not in bits and driver not in counter_logic:
                entering.setdefault(net, []).append(instance)
    for net, instances in sorted(entering.items()):
        print(f"  {entry['name']}: {net} (driver {layout.driver.get(net)}) enters {len(instances)} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="logic change (TOML)")
    parser.add_argument("--def", dest="def_path", required=True, help="base layout DEF with spares")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--output", help="patch file to write")
    parser.add_argument("--find-increments", action="store_true",
                        help="list the nets that enter each counter's logic, and stop")
    arguments = parser.parse_args()

    with open(arguments.change, "rb") as stream:
        change = tomllib.load(stream)
    print(f"Reading {arguments.def_path}")
    layout = Layout(arguments.def_path, arguments.lef)
    print(f"Base: {len(layout.components)} components, {len(layout.nets)} nets")
    if arguments.find_increments:
        for entry in change.get("counter", []):
            find_increments(layout, entry)
        return
    if not arguments.output:
        parser.error("--output is needed")

    patch = Patch(layout)
    for entry in change.get("counter", []):
        add_counter(patch, entry)
    for entry in change.get("gate", []):
        add_gate(patch, entry)
    for entry in change.get("tie", []):
        add_tie(patch, entry)
    moved = {(instance, pin) for instance, pin, _, _ in patch.moves}
    if len(moved) != len(patch.moves):
        fail("a pin is moved twice")
    ties = choose_spares(patch)
    sources = f"{arguments.change} and the base DEF"
    touched = write_patch(patch, ties, arguments.output, sources)

    # Report the choice
    for gate in patch.gates:
        print(f"  {gate['name']:<28} {gate['function']:<5} {gate['spare']:<22} "
              f"{gate['distance']:6.1f} um, farthest {gate['farthest']:6.1f} um")
    for tie in patch.ties:
        print(f"  {tie['name']:<28} {'TIE':<5} {tie['cell']:<22} {tie['distance']:6.1f} um")
    print(f"Wrote {arguments.output}: {len(patch.gates)} spare gates, {len(patch.ties)} ties, "
          f"{len(patch.moves)} moved pins, {len(patch.new_nets)} new nets, {len(touched)} touched nets")


if __name__ == "__main__":
    main()
