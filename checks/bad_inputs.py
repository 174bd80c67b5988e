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
                                         "broken-constraints", "unheld-sample-inputs", "handoff-views"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--order", help="chain order written by scan_chains.py")
    parser.add_argument("--register", help="capture register for capture-scan-enable")
    parser.add_argument("--constraints", default="constraints", help="the mode constraints' folder")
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
