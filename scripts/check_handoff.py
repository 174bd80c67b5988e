#!/usr/bin/env python3
"""Check of the hand-off views."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
MODEL_CLOCKS = {"clk_core", "pclk"}
DIVIDED_CLOCKS = ("clk_half", "clk_qtr")
# Clock of each functional port in the timing model
PORT_CLOCKS = [
    (r"(clk_core|pclk)$", None),
    (r"(smp_data\[\d+\]|smp_valid|smp_start|sched_data\[\d+\]|sched_valid)$", "clk_core"),
    (r"(est_data\[\d+\]|est_valid|est_ready|rst_core_n)$", "clk_core"),
    (r"(apb_\w+(\[\d+\])?|presetn)$", "pclk"),
    # Held by case analysis in the functional mode, so the model has no arc on them
    (r"(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", None),
]
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
LENGTH_TOLERANCE = 0.0005
DELAY_TOLERANCE = 0.011
RESOLVED_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+-clock\s+(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.+)$")
BUDGET_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.+)$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
SETTING = re.compile(r"^set\s+(\w+)\s+\[expr\s+\{\[info\s+exists\s+::env\((\w+)\)\]\s*\?\s*\$::env\(\2\)\s*:\s*"
                     r"(-?[\d.]+)\}\]$")
ARRIVAL_NOTE = re.compile(r"^#\s*Mean clock arrivals at (\w+):\s*(.+)$", re.M)


class Check:
    def __init__(self):
        self.misses = 0

    def test(self, condition, message):
        if not condition:
            print(f"  MISS {message}")
            self.misses += 1
        return condition

    def step(self, title):
        print(title)


class ViewError(Exception):
    pass


def port_clock(name):
    for pattern, clock in PORT_CLOCKS:
        if re.fullmatch(pattern, name):
            return clock
    raise ViewError(f"port {name} has no clock rule in this check")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def rtl_ports(path):
    """{bit name: 'input' or 'output'} from the top module's ANSI port list."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    header = re.search(r"\bmodule\s+ppe\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        raise ViewError(f"{path}: no port list of module ppe")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        for bit in bits(name, msb or None, lsb or None):
            ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: no ports read")
    return ports


def netlist_ports(path):
    with open(path) as stream:
        text = stream.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["ppe"]:
        raise ViewError(f"{path}: modules {modules}, expected ppe alone")
    body = text.split(";", 1)[1].split("endmodule", 1)[0]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+);", body, re.M):
        for name in names.replace(",", " ").split():
            for bit in bits(name, msb or None, lsb or None):
                ports[bit] = direction
    # Find the port bits that some cell or assignment reads
    buses = {}
    for bit in ports:
        buses.setdefault(bit.split("[", 1)[0], []).append(bit)
    referenced = set()
    connections = re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", body) + re.findall(r"\bassign\s+([^;]*);", body)
    for connection in connections:
        for name, index in re.findall(r"\\?([A-Za-z_][\w$]*)\s*(\[\d+\])?", connection):
            if name in buses:
                referenced.update([name + index] if index else buses[name])
    unread = sorted(bit for bit, direction in ports.items() if direction == "input" and bit not in referenced)
    return ports, unread, text.count(";")


def outline_die(path):
    with open(path) as stream:
        match = re.search(r"^\s*export\s+DIE_AREA\s*=\s*([\d.\s]+)$", stream.read(), re.M)
    if not match:
        raise ViewError(f"{path}: no DIE_AREA")
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return x1 - x0, y1 - y0


def lef_macro(path):
    """Size and pins (direction, use, and rectangles alone and with their layers) of the one macro in a LEF file."""
    with open(path) as stream:
        lines = [line.split("#", 1)[0].strip() for line in stream]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if macros != ["ppe"]:
        raise ViewError(f"{path}: macros {macros}, expected ppe alone")
    size = None
    pins = {}
    pin = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise ViewError(f"{path}: unreadable line '{line}'")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            layer = None
            pins[pin] = {"direction": None, "use": "SIGNAL", "rectangles": [], "shapes": []}
        elif words[0] == "END" and pin and words[1:] == [pin]:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            rectangle = tuple(float(value) for value in words[1:5])
            pins[pin]["rectangles"].append(rectangle)
            pins[pin]["shapes"].append((layer,) + rectangle)
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    if pin is not None:
        raise ViewError(f"{path}: pin {pin} never ends")
    return size, pins


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    for match in re.finditer(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


def liberty_parse(text):
    """Nested groups as (name, arguments, attributes, children)."""
    tokens = list(liberty_tokens(text))
    position = 0

    def peek():
        if position >= len(tokens):
            raise ViewError("Liberty ends inside a group")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError("Liberty ends inside a group")
        token = tokens[position]
        if expected and token != expected:
            raise ViewError(f"Liberty: '{expected}' expected at token {position}, found '{token}'")
        position += 1
        return token

    def group_body():
        attributes = {}
        children = []
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = []
                while peek() != ";":
                    value.append(take())
                take(";")
                attributes[name] = " ".join(value).strip('"')
            elif peek() == "(":
                take("(")
                arguments = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if peek() == "{":
                    take("{")
                    children.append((name, arguments) + group_body())
                    take("}")
                else:
                    if peek() == ";":
                        take(";")
                    attributes.setdefault(name, arguments)
            else:
                raise ViewError(f"Liberty: unreadable statement at '{name} {peek()}'")
        return attributes, children

    name = take()
    take("(")
    arguments = [take().strip('"')]
    take(")")
    take("{")
    library = (name, arguments) + group_body()
    take("}")
    if position != len(tokens):
        raise ViewError("Liberty: text after the library group")
    if name != "library":
        raise ViewError(f"Liberty: first group is {name}, not library")
    return library


def first_values(group):
    """The first entry of each delay or check table in a timing group, at its least slew and load."""
    values = []
    for name, _, attributes, _ in group[3]:
        rows = attributes.get("values", []) if name in DELAY_TABLES else []
        if rows:
            values.append(float(rows[0].split(",")[0]))
    return values


def liberty_model(path):
    with open(path) as stream:
        library = liberty_parse(stream.read())
    cells = [child for child in library[3] if child[0] == "cell"]
    if [cell[1][0] for cell in cells] != ["ppe"]:
        raise ViewError(f"{path}: cells {[cell[1][0] for cell in cells]}, expected ppe alone")
    pins = {}

    def add_pin(group):
        name = group[1][0]
        arcs = []
        for child in group[3]:
            if child[0] == "timing":
                kind = child[2].get("timing_type", "combinational")
                if "sdf_cond" in child[2]:
                    kind += " early"
                arcs.append((child[2].get("related_pin", ""), kind, first_values(child)))
        pins[name] = {"direction": group[2].get("direction"), "clock": group[2].get("clock") == "true",
                      "arcs": arcs}

    for child in cells[0][3]:
        if child[0] == "pin":
            add_pin(child)
        elif child[0] == "bus":
            for member in child[3]:
                if member[0] == "pin":
                    add_pin(member)
    return library[1][0], pins


def liberty_read_by_timer(path, library_name):
    """Have OpenSTA read the model, as an integrator's timer would."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {path}\n"
                     f"puts \"cells [llength [get_lib_cells {library_name}/ppe]]\"\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"OpenSTA did not run on {path}: {error}")
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    return result.returncode == 0 and "cells 1" in output and "Error" not in output, output


def spef_summary(path):
    design = None
    ports = {}
    nets = 0
    in_ports = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*PORTS"):
                in_ports = True
            elif line.startswith("*D_NET"):
                nets += 1
                in_ports = False
            elif in_ports and line.strip() and not line.startswith("*"):
                name, direction = line.split()[:2]
                ports[name.replace("\\", "")] = direction
            elif in_ports and line.startswith("*") and not line.startswith("*PORTS"):
                in_ports = False
    return design, ports, nets


def gds_summary(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.top_cell()
    box = top.dbbox()
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    return tops, (box.left, box.bottom, box.right, box.top), labels, top.child_cells()


def compare_ports(check, view, found, expected, directions=True):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    check.test(not missing, f"{view}: {len(missing)} ports missing, first {missing[:4]}")
    check.test(not extra, f"{view}: {len(extra)} ports not in the RTL, first {extra[:4]}")
    if directions:
        wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
        check.test(not wrong, f"{view}: {len(wrong)} ports with another direction, first {wrong[:4]}")


def check_liberty(check, path, corner, ports, unread):
    check.step(f"Liberty {path}")
    library_name, pins = liberty_model(path)
    check.test(library_name == f"ppe_{corner}", f"library is named {library_name}, not ppe_{corner}")
    compare_ports(check, "Liberty", {name: pin["direction"] for name, pin in pins.items()}, ports)
    readable, output = liberty_read_by_timer(path, library_name)
    check.test(readable, f"OpenSTA does not read the model: {output.strip()[-300:]}")

    with open(path) as stream:
        text = stream.read()
    for clock in DIVIDED_CLOCKS:
        check.test(clock not in text, f"the model names {clock}")
    for clock in MODEL_CLOCKS:
        check.test(pins.get(clock, {}).get("clock"), f"{clock} is not a clock pin of the model")

    summary = {}
    unclocked = []
    inputs = {name for name, pin in pins.items() if pin["direction"] == "input"}
    for name, pin in sorted(pins.items()):
        stray = {arc[0] for arc in pin["arcs"]} - MODEL_CLOCKS - inputs
        if pin["clock"]:
            stray.discard("")
        check.test(not stray, f"{name} has arcs related to {sorted(stray)}")
        clock = port_clock(name) if name in ports else None
        if clock is None:
            continue
        kinds = {arc[1] for arc in pin["arcs"] if arc[0] == clock}
        needed = {"setup_rising"} if pin["direction"] == "input" else {"rising_edge"}
        if not needed <= kinds:
            check.test(name in unread, f"{name} has no {'/'.join(sorted(needed))} arc to {clock}")
            unclocked.append(name)
        for related_pin, kind, values in pin["arcs"]:
            if related_pin in MODEL_CLOCKS and values:
                entry = summary.setdefault((related_pin, kind), [0, float("inf"), float("-inf")])
                entry[0] += 1
                entry[1] = min(entry[1], *values)
                entry[2] = max(entry[2], *values)
    clocked = sum(1 for name in pins if name in ports and port_clock(name))
    print(f"  {len(pins)} pins, {clocked - len(unclocked)} of {clocked} functional ports timed to their clock"
          + (f", {len(unclocked)} read by no cell" if unclocked else ""))
    print(f"  {'clock':9} {'arc':21} {'arcs':>5} {'least_ps':>9} {'most_ps':>9}   (least slew and load)")
    for (clock, kind), (count, least, most) in sorted(summary.items()):
        print(f"  {clock:9} {kind:21} {count:5d} {least:9.1f} {most:9.1f}")
    return summary


def check_netlist(check, folder, ports):
    path = os.path.join(folder, "ppe.v")
    check.step(f"Netlist {path}")
    found, unread, statements = netlist_ports(path)
    compare_ports(check, "netlist", found, ports)
    print(f"  module ppe, {len(found)} port bits, {statements} statements")
    if unread:
        print(f"  inputs that no cell reads: {', '.join(unread)}")
    return unread


def check_lef(check, folder, ports, die):
    path = os.path.join(folder, "ppe.lef")
    check.step(f"LEF {path}")
    size, pins = lef_macro(path)
    check.test(abs(size[0] - die[0]) < LENGTH_TOLERANCE and abs(size[1] - die[1]) < LENGTH_TOLERANCE,
               f"size {size[0]} x {size[1]} is not the die")
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    compare_ports(check, "LEF", signals, ports)
    supplies = sorted(name for name, pin in pins.items() if pin["use"] != "SIGNAL")
    check.test({pins[name]["use"] for name in supplies} == {"POWER", "GROUND"}, f"supply pins are {supplies}")
    for name, pin in pins.items():
        inside = [box for box in pin["rectangles"] if box[0] >= -LENGTH_TOLERANCE and box[1] >= -LENGTH_TOLERANCE
                  and box[2] <= size[0] + LENGTH_TOLERANCE and box[3] <= size[1] + LENGTH_TOLERANCE]
        check.test(pin["rectangles"] and len(inside) == len(pin["rectangles"]),
                   f"pin {name} has no shape or one outside the block")
    print(f"  macro ppe, {size[0]} x {size[1]} um, {len(signals)} signal pins, supplies {', '.join(supplies)}")


def check_gds(check, folder, ports, die):
    path = os.path.join(folder, "ppe.gds")
    check.step(f"GDS {path}")
    tops, box, labels, children = gds_summary(path)
    check.test(tops == ["ppe"], f"top cells {tops}, expected ppe alone")
    check.test(all(abs(value - limit) < LENGTH_TOLERANCE for value, limit in zip(box, (0, 0) + die)),
               f"bounding box {box} is not the die")
    missing = sorted(set(ports) - labels)
    check.test(not missing, f"{len(missing)} ports without a label, first {missing[:4]}")
    check.test({"VDD", "VSS"} <= labels, "VDD or VSS has no label")
    print(f"  top cell {tops[0] if tops else '-'}, {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, "
          f"{children} cells below it, {len(labels)} labels")


def check_corners(check, models):
    check.step("Corners")
    for clock in sorted(MODEL_CLOCKS):
        slow = (models.get("ss") or {}).get((clock, "rising_edge"))
        fast = (models.get("ff") or {}).get((clock, "rising_edge"))
        if check.test(slow and fast, f"no clock to output arcs of {clock} to compare"):
            check.test(fast[2] < slow[2], f"{clock}: fast clock to output {fast[2]:.1f} ps is not under the slow "
                       f"{slow[2]:.1f} ps, as if the slow corner were loaded too")
            print(f"  {clock}: longest clock to output {slow[2]:.1f} ps slow, {fast[2]:.1f} ps fast")


def check_spef(check, path, ports):
    check.step(f"SPEF {path}")
    design, found, nets = spef_summary(path)
    check.test(design == "ppe", f"design is {design}, not ppe")
    compare_ports(check, "SPEF", found, ports, directions=False)
    check.test(nets > 0, "no nets")
    print(f"  design {design}, {len(found)} ports, {nets} nets")


def sdc_statements(text):
    """Statements without comments, backslash continuations joined."""
    found = []
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1].strip() + " "
            continue
        found.append((pending + stripped).strip())
        pending = ""
    if pending:
        raise ViewError("the constraints end inside a continued line")
    return found


def expected_statements(text, arrivals):
    """The mode's statements as the hand-off must carry them: the helper gone, budgets resolved, and each
    setting from the environment at its value in this one."""
    references = {}
    expected = []
    for statement in sdc_statements(text):
        reference = REFERENCE.match(statement)
        if reference:
            references[reference.group(1)] = reference.group(2)
            continue
        if re.match(r"^source\s+\S*/sdc\.tcl$", statement):
            continue
        setting = SETTING.match(statement)
        if setting:
            name, variable, default = setting.groups()
            expected.append(f"set {name} {os.environ.get(variable, default)}")
            continue
        budget = BUDGET_DELAY.match(statement)
        if budget:
            command, name, side, value, objects = budget.groups()
            clock = references.get(name)
            if clock not in arrivals:
                raise ViewError(f"no stated arrival for the clock of ${name}")
            sign = 1 if command == "set_input_delay" else -1
            expected.append((command, clock, side, float(value) + sign * arrivals[clock], objects, float(value)))
            continue
        expected.append(statement)
    return expected


def sta_reads_sdc(path, netlist, kit_liberty):
    """Have OpenSTA read the constraints on the netlist with no other file, as an integrator's timer would."""
    marker = "netlist linked"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("".join(f"read_liberty {library}\n" for library in kit_liberty))
        script.write(f"read_verilog {netlist}\nlink_design ppe\nputs \"{marker}\"\n"
                     f"read_sdc {path}\nputs \"constraints read\"\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"OpenSTA did not run on {path}: {error}")
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if marker not in output:
        raise ViewError(f"OpenSTA did not link {netlist}: {output.strip()[-300:]}")
    after = output.split(marker, 1)[1]
    complaints = [line.strip() for line in after.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    return result.returncode == 0 and "constraints read" in after and not complaints, complaints


def check_sdc(check, folder, mode, corner, constraints, kit_liberty):
    name = f"ppe_{mode}_{corner}.sdc"
    path = os.path.join(folder, name)
    check.step(f"SDC {path}")
    with open(path) as stream:
        text = stream.read()
    statements = sdc_statements(text)

    # Stand alone
    helper = [statement for statement in statements
              if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$", statement)]
    for statement in statements:
        if statement.split()[0] == "source":
            check.test(False, f"{name}: sources {statement.split()[-1]}, which the integrator does not have")
    if helper:
        check.test(False, f"{name}: {len(helper)} statements keep the budget helper, first '{helper[0][:60]}'")
    environment = [statement for statement in statements if "::env(" in statement]
    if environment:
        check.test(False, f"{name}: {len(environment)} statements read the environment, which the integrator "
                   f"does not set, first '{environment[0][:60]}'")

    # State the arrivals that the delays assume
    arrivals = {}
    note = ARRIVAL_NOTE.search(text)
    if check.test(note, f"{name}: no note of the mean clock arrivals that the port delays assume"):
        check.test(note.group(1).lower() == corner, f"{name}: the arrivals are stated at {note.group(1)}, not {corner}")
        for clock, value in re.findall(r"(\w+)\s+(-?[\d.]+)\s*ps", note.group(2)):
            arrivals[clock] = float(value)
        check.test(arrivals, f"{name}: the arrival note lists no clock")

    # Compare each statement with the mode's own, budgets resolved by the stated arrivals
    with open(os.path.join(constraints, f"ppe_{mode}.sdc")) as stream:
        expected = expected_statements(stream.read(), arrivals) if arrivals else []
    check.test(not expected or len(expected) == len(statements),
               f"{name}: {len(statements)} statements, the mode's constraints give {len(expected)}")
    wrong = 0
    resolved = 0
    for want, found in zip(expected, statements):
        if isinstance(want, str):
            same = want == found
            if not same and wrong < 4:
                check.test(False, f"{name}: '{found[:70]}' where the mode has '{want[:70]}'")
            wrong += not same
            continue
        command, clock, side, delay, objects, budget = want
        match = RESOLVED_DELAY.match(found)
        same = bool(match) and match.group(1) == command and match.group(2) == clock and match.group(3) == side \
            and match.group(5) == objects and abs(float(match.group(4)) - delay) <= DELAY_TOLERANCE
        if not same and wrong < 4:
            check.test(False, f"{name}: '{found[:90]}' where the budget {budget:g} on {objects} against "
                       f"{clock} gives {command} {side} {delay:.2f}")
        wrong += not same
        resolved += same
    check.test(wrong <= 4, f"{name}: {wrong} statements differ in all")
    check.test(resolved > 0, f"{name}: no port delay resolved from a budget")

    clocks = re.findall(r"^\s*create_clock\s.*-name\s+(\w+)", text, re.M)
    check.test(MODEL_CLOCKS <= set(clocks), f"{name}: clocks {clocks}")

    # Read it in a timer with nothing else
    readable, complaints = sta_reads_sdc(path, os.path.join(folder, "ppe.v"), kit_liberty)
    check.test(readable, f"{name}: OpenSTA does not read it alone: {'; '.join(complaints[:3]) or 'no verdict'}")
    listed = ", ".join(f"{clock} {value:.2f} ps" for clock, value in arrivals.items())
    print(f"  clocks {', '.join(clocks)}; {resolved} port delays resolved with the mean arrivals {listed}")
    return arrivals


def check_arrivals(check, stated):
    check.step("Clock arrivals")
    for mode in MODES:
        slow = stated.get((mode, "ss")) or {}
        fast = stated.get((mode, "ff")) or {}
        for clock in sorted(set(slow) & set(fast)):
            check.test(fast[clock] < slow[clock], f"{mode}: {clock} arrives at {fast[clock]:.2f} ps at FF, "
                       f"not before its {slow[clock]:.2f} ps at SS")
            print(f"  {mode:5} {clock:9} {slow[clock]:8.2f} ps at SS {fast[clock]:8.2f} ps at FF")


def check_view(check, function, *arguments):
    """Run one view's check, and count a view that can't be read as a miss."""
    try:
        return function(check, *arguments)
    except (OSError, ValueError, IndexError, KeyError, RuntimeError, ImportError, ViewError) as error:
        check.test(False, f"can't be read: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--rtl", default="rtl/ppe.sv")
    parser.add_argument("--outline", default="flow/outline.mk")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--kit-liberty", nargs="+", required=True,
                        help="the kit's Liberty files, for reading the constraints with the netlist")
    arguments = parser.parse_args()
    folder = arguments.folder
    check = Check()

    try:
        ports = rtl_ports(arguments.rtl)
        die = outline_die(arguments.outline)
    except (OSError, ValueError, ViewError) as error:
        print(f"Hand-off check FAILED: {error}")
        return 1
    print(f"RTL {arguments.rtl}: {len(ports)} port bits, die {die[0]:.2f} x {die[1]:.2f} um")

    unread = check_view(check, check_netlist, folder, ports) or []
    check_view(check, check_lef, folder, ports, die)
    check_view(check, check_gds, folder, ports, die)
    models = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"ppe_{corner}.lib")
        models[corner] = check_view(check, check_liberty, path, corner, ports, unread)
    check_corners(check, models)
    for corner in CORNERS:
        check_view(check, check_spef, os.path.join(folder, f"ppe_{corner}.spef"), ports)
    stated = {}
    for mode in MODES:
        for corner in CORNERS:
            stated[mode, corner] = check_view(check, check_sdc, folder, mode, corner, arguments.constraints,
                                              arguments.kit_liberty)
    check_arrivals(check, stated)

    if check.misses:
        print(f"Hand-off check FAILED: {check.misses} misses")
        return 1
    print("Hand-off check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
