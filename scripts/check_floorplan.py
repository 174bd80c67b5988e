#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MIN_ROW = 14.0
UTILIZATION = (0.50, 0.70)
ASPECT = 1.25
# Largest fanout of any net in the scan_en buffer tree
MAX_ENABLE_FANOUT = 128
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("CLK", "D", "SI", "SE")
CORE_CLOCKS = {"clk_core", "clk_half", "clk_qtr"}
PIN_SIDES = [
    (r"smp_(data\[\d+\]|valid|start)$", "west"),
    (r"(clk_core|rst_core_n)$", "west"),
    (r"(sched_.*|apb_.*|pclk|presetn)$", "north"),
    (r"est_.*", "east"),
    (r"(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "south"),
]
# Macro roles: master and orientation (DEF names)
MACROS = {
    "u_sbuf_a0": ("fakeram7_64x256", "FN"),
    "u_sbuf_b0": ("fakeram7_64x256", "FN"),
    "u_sbuf_a1": ("fakeram7_64x256", "N"),
    "u_sbuf_b1": ("fakeram7_64x256", "N"),
    "u_pre_0": ("fakeram7_128x64", "N"),
    "u_pre_1": ("fakeram7_128x64", "N"),
    "u_seed": ("fakeram7_128x64", "N"),
}


class Check:
    def __init__(self):
        self.misses = []

    def test(self, condition, message):
        if not condition:
            print(f"  MISS {message}")
            self.misses.append(message)
        return condition

    def step(self, title):
        print(title)


def plain(name):
    return name.replace("\\", "")


def read_make_settings(path, seen=None):
    """Variables set in a make file, following its includes of files beside it."""
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as stream:
        for raw in stream:
            line = raw.split("#", 1)[0].strip()
            include = re.match(r"include\s+\$\((?:FLOW_DIR|dir \$\(lastword \$\(MAKEFILE_LIST\)\))\)/?(\S+)$", line)
            if include:
                settings.update(read_make_settings(os.path.join(folder, include.group(1))))
                continue
            assignment = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
            if assignment:
                settings[assignment.group(1)] = assignment.group(2).strip()
    return settings


def read_lef(paths):
    """Size of each macro and the direction of each pin."""
    sizes, directions = {}, {}
    for path in paths:
        name, pin = None, None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    directions[(name, pin)] = words[1]
    return sizes, directions


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {}
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not unit or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(unit.group(1))
    design["scale"] = scale
    design["die"] = tuple(float(value) / scale for value in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        design["rows"].append((row.group(1), x / scale, y / scale, count * step / scale))

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orientation": placed.group(4) if placed else None,
        }

    design["pins"] = {}
    for statement in def_statements(text, "PINS") or []:
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        special = "+ SPECIAL" in statement
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"][words[1]] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "net": net.group(1) if net else None,
            "special": special,
        }

    design["nets"] = {}
    design["net_layers"] = {}
    nets = def_statements(text, "NETS")
    if nets is None:
        raise ValueError("no NETS section")
    for statement in nets:
        words = statement.split()
        name = words[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    design["special_layers"] = {}
    for statement in def_statements(text, "SPECIALNETS") or []:
        name = statement.split()[1]
        design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


def macro_role(name):
    match = re.search(r"(u_sbuf_[ab][01]|u_pre_[01]|u_seed)/u_macro$", plain(name))
    return match.group(1) if match else None


def bbox(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    args = parser.parse_args()
    check = Check()

    try:
        check.step(f"Reading {args.config}")
        settings = read_make_settings(args.config)
        core = tuple(float(value) for value in settings["CORE_AREA"].split())
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
        check.step(f"Reading LEF from {args.lef_dir}")
        lefs = [os.path.join(args.lef_dir, name) for name in sorted(os.listdir(args.lef_dir))
                if name.startswith("asap7sc7p5t_28_") or name in ("fakeram7_64x256.lef", "fakeram7_128x64.lef")]
        sizes, directions = read_lef(lefs)
        check.step(f"Reading {args.def_path}")
        design = read_def(args.def_path)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"error: cannot read the inputs: {error}")
        return 2

    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        print(f"error: no LEF size for {', '.join(unknown)}")
        return 2
    unplaced = [name for name, c in components.items() if c["location"] is None]
    if unplaced:
        print(f"error: {len(unplaced)} instances are not placed, such as {unplaced[0]}")
        return 2

    # Outline and utilization
    check.step("Outline and utilization")
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    aspect = (die_y1 - die_y0) / (die_x1 - die_x0)
    check.test(abs(aspect - ASPECT) < 0.005, f"die aspect {aspect:.4f}, not {ASPECT}")
    die_setting = tuple(float(value) for value in settings["DIE_AREA"].split())
    check.test(all(abs(a - b) < 1e-3 for a, b in zip(design["die"], die_setting)),
               f"die {design['die']} differs from DIE_AREA {die_setting}")
    core_x0, core_y0, core_x1, core_y1 = core
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if not re.match(r"(FILLER|DECAP)", c["master"]))
    utilization = used / core_area
    print(f"  utilization {100 * utilization:.1f}% (cells, taps and macros over {core_area:.0f} um2 of core)")
    window = UTILIZATION
    if "FLOORPLAN_UTILIZATION" in settings:
        window = tuple(float(value) for value in settings["FLOORPLAN_UTILIZATION"].split())
        if len(window) != 2 or not 0 < window[0] < window[1] < 1:
            print(f"error: FLOORPLAN_UTILIZATION '{settings['FLOORPLAN_UTILIZATION']}' is not a window")
            return 2
    check.test(window[0] <= utilization <= window[1],
               f"utilization {100 * utilization:.1f}% outside {100 * window[0]:.0f} to {100 * window[1]:.0f}%")

    # Macros
    check.step("Macro sites and orientation")
    macros = {}
    for name, component in components.items():
        if component["master"].startswith("fakeram"):
            role = macro_role(name)
            if check.test(role in MACROS, f"macro {name} has no role in the floorplan"):
                macros[role] = (name, component)
    check.test(sorted(macros) == sorted(MACROS), f"macros found: {sorted(macros)}")
    boxes = {}
    for role, (name, component) in macros.items():
        master, orientation = MACROS[role]
        check.test(component["master"] == master, f"{role} is a {component['master']}, not a {master}")
        check.test(component["orientation"] == orientation, f"{role} is turned {component['orientation']}, not {orientation}")
        box = bbox(component, sizes)
        boxes[role] = box
        x0, y0, x1, y1 = box
        check.test(core_x0 - 1e-6 <= x0 and x1 <= core_x1 + 1e-6 and core_y0 - 1e-6 <= y0 and y1 <= core_y1 + 1e-6,
                   f"{role} lies outside the core")
        for value, origin, step, axis in ((x0, core_x0, SITE_WIDTH, "x"), (y0, core_y0, ROW_HEIGHT, "y")):
            steps = (value - origin) / step
            check.test(abs(steps - round(steps)) < 1e-3, f"{role} {axis} = {value:.3f} is off the placement grid")
        # Pins on the west edge in N, on the east edge in FN: they must face rows, not the core's edge
        if orientation == "N":
            check.test(x0 - core_x0 >= MIN_ROW, f"{role}'s pins face the core's west edge")
        else:
            check.test(core_x1 - x1 >= MIN_ROW, f"{role}'s pins face the core's east edge")
    for first in boxes:
        for second in boxes:
            if first < second:
                a, b = boxes[first], boxes[second]
                apart = a[2] <= b[0] + 1e-6 or b[2] <= a[0] + 1e-6 or a[3] <= b[1] + 1e-6 or b[3] <= a[1] + 1e-6
                check.test(apart, f"{first} overlaps {second}")

    if len(boxes) == len(MACROS):
        middle = (die_y0 + die_y1) / 2
        west = [boxes[r] for r in ("u_sbuf_a0", "u_sbuf_b0")]
        east = [boxes[r] for r in ("u_sbuf_a1", "u_sbuf_b1")]
        check.test(all(abs(box[0] - core_x0) < 1e-6 for box in west), "the west column is not flush with the core's west edge")
        check.test(boxes["u_sbuf_a0"][1] >= boxes["u_sbuf_b0"][3] - 1e-6 and boxes["u_sbuf_a1"][1] >= boxes["u_sbuf_b1"][3] - 1e-6,
                   "a0 and a1 are not above b0 and b1")
        channel = min(box[0] for box in east) - max(box[2] for box in west)
        print(f"  channel between the sample-buffer columns {channel:.2f} um")
        check.test(channel - 2 * halo_x >= MIN_ROW, f"channel rows of {channel - 2 * halo_x:.2f} um are under {MIN_ROW} um")
        block_middle = (min(box[1] for box in west) + max(box[3] for box in west)) / 2
        clock = design["pins"].get("clk_core", {}).get("location")
        if check.test(clock is not None, "clk_core has no pin"):
            check.test(abs(block_middle - clock[1]) <= 2.16, f"the sample-buffer block's middle {block_middle:.2f} is off clk_core at {clock[1]:.2f}")
            check.test(abs(clock[1] - middle) <= 2.16, f"clk_core at {clock[1]:.2f} is not at the west mid-edge {middle:.2f}")
        for role in ("u_pre_0", "u_pre_1"):
            box = boxes[role]
            check.test(box[1] <= middle + 30 and box[3] >= middle - 30, f"{role} is not in the middle band")
            check.test(box[0] > max(b[2] for b in east), f"{role} is not east of the sample buffer")
        seed = boxes["u_seed"]
        check.test(seed[0] >= (core_x0 + core_x1) / 2 and seed[1] >= (core_y0 + 3 * core_y1) / 4, "u_seed is not in the north-east")

    # Rows and keep-outs
    check.step("Rows and keep-outs")
    short = [row for row in design["rows"] if row[3] < MIN_ROW - 1e-6]
    check.test(not short, f"{len(short)} rows are shorter than {MIN_ROW} um, such as {short[0][0] if short else ''}")
    intruders = 0
    for name, component in components.items():
        if component["master"].startswith("fakeram"):
            continue
        x0, y0, x1, y1 = bbox(component, sizes)
        for box in boxes.values():
            if x0 < box[2] + halo_x - 1e-6 and box[0] - halo_x + 1e-6 < x1 and y0 < box[3] + halo_y - 1e-6 and box[1] - halo_y + 1e-6 < y1:
                intruders += 1
                if intruders <= 3:
                    print(f"  {name} lies in a macro's keep-out")
    check.test(intruders == 0, f"{intruders} cells lie in a macro's {halo_x} x {halo_y} um keep-out")
    print(f"  {len(design['rows'])} rows, {len(components)} instances")

    # Pins
    check.step("Pin sides and layers")
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    check.test(top_layer == "M7", f"MAX_ROUTING_LAYER is {top_layer}, not M7")
    check.test(settings.get("MIN_ROUTING_LAYER", "") in layers[:2], "MIN_ROUTING_LAYER is above M2")
    for name, pin in design["pins"].items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            continue
        if not check.test(pin["location"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["location"]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(distances, key=distances.get)
        wanted = next((want for pattern, want in PIN_SIDES if re.match(pattern, plain(name))), None)
        check.test(wanted is not None, f"pin {name} has no side in the plan")
        check.test(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
        check.test(pin["layer"] in layers[:7], f"pin {name} is on {pin['layer']}, above M7")
    samples = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), pin["location"][1])
                     for name, pin in design["pins"].items() if plain(name).startswith("smp_data[") and pin["location"])
    check.test(len(samples) == 512 and all(a[1] < b[1] for a, b in zip(samples, samples[1:])),
               "smp_data pins are not in bit order from south to north")
    if len(boxes) == len(MACROS) and samples:
        block_low = min(boxes["u_sbuf_b0"][1], boxes["u_sbuf_b1"][1])
        block_high = max(boxes["u_sbuf_a0"][3], boxes["u_sbuf_a1"][3])
        check.test(block_low <= samples[0][1] and samples[-1][1] <= block_high, "smp_data pins reach beyond the sample-buffer block")

    # Routing layers
    check.step("Routing layers")
    high = [name for name, used_layers in design["net_layers"].items() if used_layers & {"M8", "M9"}]
    check.test(not high, f"{len(high)} signal nets use M8 or M9, such as {high[0] if high else ''}")
    for name, used_layers in design["special_layers"].items():
        check.test(name in ("VDD", "VSS") or not used_layers & {"M8", "M9"}, f"special net {name} uses M8 or M9")
    check.test(design["special_layers"].get("VDD", set()) >= {"M8", "M9"}, "VDD has no M8 and M9 mesh")
    check.test(design["special_layers"].get("VSS", set()) >= {"M8", "M9"}, "VSS has no M8 and M9 mesh")

    # Scan chains
    check.step("Scan chains")
    loads, drivers = {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_direction = design["pins"].get(pin, {}).get("direction")
                (drivers if port_direction == "INPUT" else loads).setdefault(net, []).append(("PIN", pin))
                continue
            master = components[instance]["master"] if instance in components else None
            direction = directions.get((master, pin))
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def clock_source(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None or not drivers.get(net):
                return "undriven"
            driver, pin = drivers[net][0]
            if driver == "PIN":
                return plain(pin)
            name, master = plain(driver), components[driver]["master"]
            if name.endswith("u_clock_reset/u_half_mux/u_out"):
                return "clk_half"
            if name.endswith("u_clock_reset/u_qtr_mux/u_out"):
                return "clk_qtr"
            if master.startswith("ICG"):
                net = pin_net.get((driver, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master):
                net = pin_net.get((driver, "A"))
            else:
                return f"{name} ({master})"
        return "unresolved"

    def follow_buffers(net, wanted_pin):
        """Scan inputs and ports on a net, passing through buffers, inverters and one AND gate.

        Each find carries the AND gate's other input pin, or None where the path has no gate.
        """
        found, nets, seen = [], [(net, None)], set()
        while nets:
            current, gate = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin, gate))
                    continue
                master = components[instance]["master"]
                if pin == wanted_pin and master.startswith("SDFH"):
                    found.append((instance, pin, gate))
                elif re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master) and pin == "A":
                    output = pin_net.get((instance, "Y"))
                    if output:
                        nets.append((output, gate))
                elif gate is None and re.match(r"AND2x", master) and pin in ("A", "B"):
                    output = pin_net.get((instance, "Y"))
                    if output:
                        nets.append((output, (instance, "B" if pin == "A" else "A")))
        return found

    enable = design["pins"].get("scan_en", {}).get("net")
    fanouts = []
    enable_loads = set(follow_buffers_enable(enable, loads, components, pin_net, fanouts)) if enable else set()
    scan_enables = {instance for instance, pin in enable_loads if pin == "SE"}
    check.test(fanouts and max(fanouts) <= MAX_ENABLE_FANOUT,
               f"scan_en has no buffer tree: a net of it drives {max(fanouts, default=0)} pins")

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}

    # Set aside the spare flops
    # A flop is a spare only with the prefix and its clock, D, SI and SE all on tie nets, so a
    # prefixed flop with one live pin is held to the chain and enable rules like any other.
    tie_nets = {net for net, sources in drivers.items()
                if all(instance != "PIN" and re.match(r"TIE(HI|LO)", components[instance]["master"])
                       for instance, pin in sources)}
    spares, live_spares = set(), []
    for name in sorted(flops):
        if not plain(name).startswith(SPARE_PREFIX):
            continue
        live = [f"{pin} on {plain(pin_net[(name, pin)]) if (name, pin) in pin_net else 'no net'}"
                for pin in SPARE_TIED_PINS if pin_net.get((name, pin)) not in tie_nets]
        if live:
            live_spares.append(f"{plain(name)} ({', '.join(live)})")
        else:
            spares.add(name)
    print(f"  Set aside {len(spares)} spare flops (prefix {SPARE_PREFIX}, clock, D, SI and SE tied)")
    if live_spares:
        print(f"  {len(live_spares)} flops with the prefix have a live pin and are not set aside: "
              f"{', '.join(live_spares[:5])}")
    flops -= spares
    others = [name for name, component in components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
    check.test(not others, f"{len(others)} flops have no scan form, such as {others[0] if others else ''}")
    chained, lengths = set(), {}
    for chain in range(16):
        start = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        if not check.test(start is not None, f"scan_in[{chain}] has no net"):
            continue
        members, net, ended = [], start, False
        while True:
            found = follow_buffers(net, "SI")
            ports = [(pin, gate) for instance, pin, gate in found if instance == "PIN" and plain(pin).startswith("scan_out")]
            scan_inputs = [instance for instance, pin, gate in found if instance != "PIN" and gate is None]
            check.test(all(gate is None for instance, pin, gate in found if instance != "PIN"),
                       f"chain {chain} passes a gate into a scan input after {len(members)} flops")
            if ports:
                port, gate = ports[0]
                ended = check.test(plain(port) == f"scan_out[{chain}]" and not scan_inputs,
                                   f"chain {chain} ends at {port} with {len(scan_inputs)} scan inputs beside")
                check.test(gate in enable_loads, f"{port} is not gated by scan_en")
                break
            if not check.test(len(scan_inputs) == 1, f"chain {chain} forks or stops after {len(members)} flops"):
                break
            flop = scan_inputs[0]
            if not check.test(flop not in chained, f"chain {chain} meets {flop} twice"):
                break
            members.append(flop)
            chained.add(flop)
            net = pin_net.get((flop, "QN"))
            if not check.test(net is not None, f"chain {chain}: {flop} has no QN net"):
                break
        lengths[chain] = len(members)
        sources = {clock_source(flop) for flop in members}
        wanted = CORE_CLOCKS if chain < 15 else {"pclk"}
        check.test(sources <= wanted, f"chain {chain} holds flops of {sorted(sources - wanted)}")
        if members:
            check.test("sync_stage0" not in plain(members[-1]), f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
        print(f"  chain {chain:2d}: {len(members):5d} flops, clocks {', '.join(sorted(sources)) or 'none'}, "
              f"{'to scan_out' if ended else 'open'}")
    unchained = sorted(plain(name) for name in flops - chained)
    check.test(not unchained, f"{len(unchained)} scan flops are on no chain: {', '.join(unchained[:5])}")
    core_lengths = [lengths[chain] for chain in range(15) if chain in lengths]
    if core_lengths:
        shortest, longest = min(core_lengths), max(core_lengths)
        check.test(shortest > 0 and longest <= 1.1 * shortest, f"core chains range from {shortest} to {longest} flops")
        print(f"  core chains {shortest} to {longest} flops, chain 15 {lengths.get(15, 0)} pclk flops")
    gates = {name for name, component in components.items() if component["master"].startswith("ICG")}
    missing = (flops | gates) - scan_enables
    check.test(not missing, f"{len(missing)} scan flops or clock gates have SE off scan_en: "
                            f"{', '.join(sorted(plain(name) for name in missing)[:5])}")
    print(f"  scan_en reaches the SE pins of {len(flops & scan_enables)} flops and {len(gates & scan_enables)} clock gates "
          f"through {len(fanouts)} nets of at most {max(fanouts, default=0)} pins")

    if check.misses:
        more = f" and {len(check.misses) - 3} more" if len(check.misses) > 3 else ""
        print(f"FAIL: {len(check.misses)} misses: {'; '.join(check.misses[:3])}{more}")
        return 1
    print("PASS: floorplan and scan rules hold")
    return 0


def follow_buffers_enable(net, loads, components, pin_net, fanouts):
    """Pins that scan_en reaches through its buffer tree, with an even number of inversions."""
    found, nets, seen = [], [(net, 0)], set()
    while nets:
        current, inversions = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        fanouts.append(len(loads.get(current, [])))
        for instance, pin in loads.get(current, []):
            if instance == "PIN":
                continue
            master = components[instance]["master"]
            if re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master) and pin == "A":
                output = pin_net.get((instance, "Y"))
                if output:
                    nets.append((output, inversions + ("INV" in master)))
            elif inversions % 2 == 0:
                found.append((instance, pin))
    return found


if __name__ == "__main__":
    sys.exit(main())
