#!/usr/bin/env python3
"""Faulty copies of the checks' inputs, each of which its check must reject."""

import argparse
import pathlib
import re
import sys


def replace_once(text, old, new, what):
    if old not in text:
        raise ValueError(f"{what}: '{old}' not found")
    return text.replace(old, new, 1)


def slvt_layout(source, output):
    """Every RVT cell of the layout made SLVT."""
    text = re.sub(r"_ASAP7_75t_R ", "_ASAP7_75t_SL ", source.read_text())
    output.write_text(text)


def misaligned_divider(source, output):
    """clk_qtr from the exclusive or of both count bits, which rises between clk_half edges."""
    text = replace_once(source.read_text(), "assign clk_qtr_divided  = ~divider_count[1];",
                        "assign clk_qtr_divided  = ~(divider_count[1] ^ divider_count[0]);", "divider")
    output.write_text(text)


def unreset_output(source, output):
    """est_valid kept through the core reset, so that it starts unknown."""
    text = replace_once(source.read_text(), "      est_valid     <= 1'b0;\n", "      est_valid     <= est_valid;\n",
                        "output")
    text = replace_once(text, "    if (rst_core_due) begin\n      est_valid <= 1'b0;\n", "    if (rst_core_due) begin\n",
                        "output's early clear")
    output.write_text(text)


def partial_store_clear(source, output):
    """The microcode store cleared by a core reset in its lower sixteen words only."""
    text = replace_once(source.read_text(), ".enable      (rst || (store_write && store_address == 5'(entry))),",
                        ".enable      ((rst && entry < 16) || (store_write && store_address == 5'(entry))),",
                        "store")
    output.write_text(text)


def cut_scan_enable(source, output, order):
    """One flop in the middle of chain 3 with its scan enable tied low, so that it captures D."""
    flops = [line.split(None, 2)[2].strip() for line in order.read_text().splitlines() if line.startswith("3 ")]
    if not flops:
        raise ValueError("chain 3 is not in the order file")
    victim = flops[len(flops) // 2]
    text = source.read_text()
    start = text.find(f"\\{victim} ")
    end = text.find(";", start)
    if start < 0 or end < 0:
        raise ValueError(f"{victim} is not in the netlist")
    statement = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end], count=1)
    output.write_text(text[:start] + statement + text[end:])
    print(f"Scan enable of {victim} tied low")


def capture_scan_enable(source, output, register):
    """One west bus capture register with its scan enable tied low, so that it takes smp_ in shift."""
    if not re.fullmatch(r"u_capture/bus_(data\[\d+\]|valid|start)", register):
        raise ValueError(f"{register} is not a capture register")
    text = source.read_text()
    match = re.search(r"^\s*SDF\w+\s+\\" + re.escape(register) + r"(\$\S*)?\s+\(", text, re.M)
    if not match:
        raise ValueError(f"{register} is not a scan flop in the netlist")
    end = text.find(";", match.end())
    statement, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[match.start():end], count=1)
    if not count:
        raise ValueError(f"{register} has no scan enable")
    output.write_text(text[:match.start()] + statement + text[end:])
    print(f"Scan enable of {register} tied low")


def def_net_statements(text):
    """Each net of a DEF's NETS section with the span of its statement."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    return [(match.group(1), match.start() + section.start(1), match.end() + section.start(1))
            for match in re.finditer(r"^    - (\S+)(.*?);[ \t]*\n", section.group(1), re.M | re.S)]


def live_spare_def(source, output, register, pin):
    """A spare flop whose pin joins the net of the same pin on the nearest other scan flop."""
    text = source.read_text()
    places = {name: (int(x), int(y)) for name, x, y in
              re.findall(r"^    - (\S+) SDFH\S* .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
    if register not in places:
        raise ValueError(f"{register} is not a placed scan flop")
    nets = def_net_statements(text)
    pin_nets = {}
    for net, start, end in nets:
        for instance, instance_pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[start:end].split("+")[0]):
            pin_nets[(instance, instance_pin)] = (net, start, end)
    if (register, pin) not in pin_nets:
        raise ValueError(f"{register}/{pin} is on no net")
    x, y = places[register]
    others = [name for name in places if not name.startswith("spare_") and (name, pin) in pin_nets]
    if not others:
        raise ValueError(f"no other scan flop has a {pin} net")
    neighbour = min(others, key=lambda name: (places[name][0] - x) ** 2 + (places[name][1] - y) ** 2)
    old_net, old_start, old_end = pin_nets[(register, pin)]
    new_net, new_start, _ = pin_nets[(neighbour, pin)]
    reference = f" ( {register} {pin} )"
    statement = text[old_start:old_end]
    if reference not in statement:
        raise ValueError(f"{register}/{pin} not found in {old_net}")
    header = f"    - {new_net}"
    if not text.startswith(header, new_start):
        raise ValueError(f"cannot find the statement of {new_net}")
    edits = [(old_start, old_end, statement.replace(reference, "", 1)),
             (new_start + len(header), new_start + len(header), reference)]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    output.write_text(text)
    print(f"{register}/{pin} moved from {old_net} to {new_net}, the {pin} net of {neighbour}")


def live_spare_netlist(source, output, register, pin):
    """A spare flop whose pin joins the net of the same pin on the first other scan flop."""
    text = source.read_text()
    match = re.search(r"^\s*SDFH\w*\s+" + re.escape(register) + r"\s+\(", text, re.M)
    if not match:
        raise ValueError(f"{register} is not a scan flop in the netlist")
    end = text.find(";", match.end())
    for other in re.finditer(r"^\s*SDFH\w*\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if other.group(1).strip().lstrip("\\").startswith("spare_"):
            continue
        net = re.search(r"\." + pin + r"\(([^()]*)\)", other.group(2))
        if net and net.group(1).strip():
            break
    else:
        raise ValueError(f"no other scan flop has a {pin} net")
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net.group(1)})", text[match.start():end], count=1)
    if not count:
        raise ValueError(f"{register} has no {pin} connection")
    output.write_text(text[:match.start()] + statement + text[end:])
    print(f"{register}/{pin} moved to {net.group(1).strip()}, the {pin} net of {other.group(1).strip()}")


def stripped_spares(source, output):
    """A layout with every spare cell and spare net taken out."""
    text = source.read_text()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise ValueError("no COMPONENTS section")
    kept = [line for line in components.group(2).splitlines(keepends=True) if not line.startswith("    - spare_")]
    removed = components.group(2).count("\n") - len(kept)
    if not removed:
        raise ValueError("the layout has no spare cells")
    text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) - removed} ;\n" + "".join(kept)
            + text[components.end(2):])
    nets = def_net_statements(text)
    spare_nets = [(start, end) for net, start, end in nets if net.startswith("spare_")]
    for start, end in reversed(spare_nets):
        text = text[:start] + text[end:]
    text = re.sub(r" \( spare_\S+ \S+ \)", "", text)
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    text = text[:count.start()] + f"NETS {int(count.group(1)) - len(spare_nets)} ;" + text[count.end():]
    output.write_text(text)
    print(f"Took out {removed} spare cells and {len(spare_nets)} spare nets")


def swapped_clock_mux(source, output):
    """The clk_half mux with its divider and clk_core inputs swapped, so that clk_half runs at clk_core's
    rate in the functional mode and stops in test mode."""
    text = source.read_text()
    start = text.find("\\u_clock_reset/u_half_mux/u_out ")
    end = text.find(";", start)
    if start < 0 or end < 0:
        raise ValueError("the clk_half mux is not in the netlist")
    statement = text[start:end]
    pins = dict(re.findall(r"\.(A1|B1)\(([^()]*)\)", statement))
    if set(pins) != {"A1", "B1"}:
        raise ValueError("the clk_half mux has no A1 or B1 connection")
    other = {"A1": "B1", "B1": "A1"}
    statement = re.sub(r"\.(A1|B1)\([^()]*\)", lambda pin: f".{pin.group(1)}({pins[other[pin.group(1)]]})", statement)
    output.write_text(text[:start] + statement + text[end:])
    print(f"clk_half mux inputs swapped: A1 {pins['B1'].strip()}, B1 {pins['A1'].strip()}")


def broken_constraints(source, output):
    """A constraint file that stops the timer."""
    output.write_text(source.read_text() + "\ncreate_clock -name broken -period [get_ports no_such_port]\nnot_a_command\n")


def unheld_sample_inputs(source, output):
    """The sample bus without its minimum input delay, so that no hold path starts at it and no
    exception says why."""
    output.write_text(replace_once(source.read_text(), "set_input_delay {*}$core_reference -min 0 $sample_inputs\n",
                                   "", "sample bus minimum delay"))


def moved_spare(source, output, instance, distance):
    """A layout with one spare cell moved along its row, toward the die's centre, by whole sites."""
    text = source.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M)
    if not units or not die or not site:
        raise ValueError("no UNITS, DIEAREA or ROW line")
    place = re.search(r"^    - " + re.escape(instance) + r" \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) ", text, re.M)
    if not place:
        raise ValueError(f"{instance} is not a placed component")
    step = int(site.group(1))
    shift = round(distance * int(units.group(1)) / step) * step
    x = int(place.group(1))
    if x > (int(die.group(1)) + int(die.group(3))) // 2:
        shift = -shift
    output.write_text(text[:place.start(1)] + str(x + shift) + text[place.end(1):])
    print(f"{instance} moved from x {x} to {x + shift} (DEF units)")


def weak_clock_buffer(source, output, driver, master):
    """A layout in which the cell that a clock driver feeds is replaced by a much weaker cell."""
    text = source.read_text()
    driven = []
    for net, start, end in def_net_statements(text):
        pins = [(name.replace("\\", ""), pin) for name, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[start:end].split("+")[0])]
        if (driver, "Y") in pins:
            driven = [name for name, pin in pins if pin == "A"]
            break
    else:
        raise ValueError(f"{driver}/Y drives no net")
    if len(driven) != 1:
        raise ValueError(f"{driver}/Y drives {len(driven)} cells, not one")
    escaped = driven[0].replace("/", "\\/")
    place = re.search(r"^    - " + re.escape(escaped) + r" (\S+) ", text, re.M)
    if not place:
        raise ValueError(f"{driven[0]} is not a component")
    output.write_text(text[:place.start(1)] + master + text[place.end(1):])
    print(f"{driven[0]} on {driver}/Y made {master}, was {place.group(1)}")


def lef_pin(text, name):
    """The span of one pin's statement in a LEF."""
    found = re.search(r"^\s*PIN " + re.escape(name) + r"\n.*?^\s*END " + re.escape(name) + r"\n", text, re.M | re.S)
    if not found:
        raise ValueError(f"no pin {name}")
    return found.start(), found.end()


def lef_pins(source, output):
    """A block LEF with four faults: the outline 0.216 um wider, pin sched_valid renamed, est_ready's
    first shape 0.144 um further along its edge and smp_start's shapes one metal layer up."""
    text = source.read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    text = text[:size.start(1)] + f"{float(size.group(1)) + 0.216:g}" + text[size.end(1):]

    start, end = lef_pin(text, "sched_valid")
    text = text[:start] + text[start:end].replace("sched_valid", "sched_valid_renamed") + text[end:]

    start, end = lef_pin(text, "est_ready")
    rectangle = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text[start:end])
    if not rectangle:
        raise ValueError("pin est_ready has no RECT")
    x0, y0, x1, y1 = (float(value) for value in rectangle.groups())
    moved = f"RECT  {x0:g} {y0 + 0.144:g} {x1:g} {y1 + 0.144:g}"
    text = text[:start + rectangle.start()] + moved + text[start + rectangle.end():]

    start, end = lef_pin(text, "smp_start")
    raised = re.sub(r"LAYER M(\d)", lambda layer: f"LAYER M{int(layer.group(1)) + 1}", text[start:end])
    output.write_text(text[:start] + raised + text[end:])


def handoff_views(source, output, constraints):
    """Hand-off views with three faults: the slow timing model passed as the fast one, the functional
    constraints at SS still sourcing the budget helper, and est_ready's setup budget at FF in shift
    10 ps off its resolved value."""
    output.mkdir()
    for view in sorted(source.glob("ppe*")):
        (output / view.name).symlink_to(view.resolve())

    fast = output / "ppe_ff.lib"
    fast.unlink()
    fast.write_text(replace_once((source / "ppe_ss.lib").read_text(), "library (ppe_ss)", "library (ppe_ff)",
                                 "slow model"))

    unresolved = output / "ppe_func_ss.sdc"
    unresolved.unlink()
    unresolved.write_text((constraints / "ppe_func.sdc").read_text())

    shifted = output / "ppe_shift_ff.sdc"
    shifted.unlink()
    text = (source / "ppe_shift_ff.sdc").read_text()
    match = re.search(r"^set_input_delay -clock clk_core -max (-?[\d.]+) \[get_ports est_ready\]$", text, re.M)
    if not match:
        raise ValueError("ppe_shift_ff.sdc has no resolved setup budget on est_ready")
    value = float(match.group(1)) + 10
    shifted.write_text(text[:match.start(1)] + f"{value:.2f}" + text[match.end(1):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["slvt-layout", "misaligned-divider", "unreset-output", "partial-store-clear",
                                         "cut-scan-enable", "capture-scan-enable", "swapped-clock-mux",
                                         "broken-constraints", "unheld-sample-inputs", "handoff-views",
                                         "live-spare-flop", "stripped-spares", "lef-pins", "moved-spare",
                                         "weak-clock-buffer"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--order", help="chain order written by scan_chains.py")
    parser.add_argument("--register", help="capture register for capture-scan-enable, spare flop for live-spare-flop")
    parser.add_argument("--pin", choices=["CLK", "D", "SI", "SE"], default="SE", help="live pin for live-spare-flop")
    parser.add_argument("--constraints", default="constraints", help="the mode constraints' folder")
    parser.add_argument("--instance", help="spare cell for moved-spare, clock driver for weak-clock-buffer")
    parser.add_argument("--distance", type=float, default=10.0, help="how far moved-spare moves the cell, um")
    parser.add_argument("--master", help="the weaker cell for weak-clock-buffer")
    options = parser.parse_args()

    source = pathlib.Path(options.source)
    output = pathlib.Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    try:
        if options.kind == "slvt-layout":
            slvt_layout(source, output)
        elif options.kind == "misaligned-divider":
            misaligned_divider(source, output)
        elif options.kind == "unreset-output":
            unreset_output(source, output)
        elif options.kind == "partial-store-clear":
            partial_store_clear(source, output)
        elif options.kind == "cut-scan-enable":
            cut_scan_enable(source, output, pathlib.Path(options.order))
        elif options.kind == "capture-scan-enable":
            capture_scan_enable(source, output, options.register or "")
        elif options.kind == "swapped-clock-mux":
            swapped_clock_mux(source, output)
        elif options.kind == "unheld-sample-inputs":
            unheld_sample_inputs(source, output)
        elif options.kind == "live-spare-flop" and source.suffix == ".def":
            live_spare_def(source, output, options.register or "", options.pin)
        elif options.kind == "live-spare-flop":
            live_spare_netlist(source, output, options.register or "", options.pin)
        elif options.kind == "stripped-spares":
            stripped_spares(source, output)
        elif options.kind == "moved-spare":
            moved_spare(source, output, options.instance or "", options.distance)
        elif options.kind == "weak-clock-buffer":
            weak_clock_buffer(source, output, options.instance or "", options.master or "")
        elif options.kind == "lef-pins":
            lef_pins(source, output)
        elif options.kind == "handoff-views":
            handoff_views(source, output, pathlib.Path(options.constraints))
        else:
            broken_constraints(source, output)
    except (OSError, ValueError, TypeError) as error:
        print(f"cannot make the faulty input: {error}")
        return 1
    print(f"Wrote {output} ({options.kind})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
