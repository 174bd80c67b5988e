#!/usr/bin/env python3
"""Output port traces of two copies of the design through the same bench runs, compared cycle for cycle."""

import argparse
import json
import pathlib
import re
import sys

SIDES = ("reference", "candidate")
END_MARK = "end"
TRACE_COLUMNS = ("cycle", "time_ps")


class CheckError(Exception):
    pass


def read_design(path):
    try:
        design = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the design description {path}: {error}")
    bench = design.get("bench")
    if not isinstance(bench, dict) or not bench.get("plusargs"):
        raise CheckError(f"{path} has no bench runs")
    for key in ("top", "files"):
        if not bench.get(key):
            raise CheckError(f"{path} has no bench {key}")
    if not design.get("files") or not design.get("top"):
        raise CheckError(f"{path} has no top or no files")
    if not design.get("clocks"):
        raise CheckError(f"{path} lists no clock")
    return design


# Output ports of the top, from the ANSI port list of the module that declares it
def output_ports(design, description):
    header = None
    for name in design["files"]:
        try:
            text = pathlib.Path(name).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {name}, listed in {description}: {error}")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(design["top"]) + r"\b(.*?)\);", text, re.S)
        if match:
            header = match.group(1)
            break
    if header is None:
        raise CheckError(f"no file of {description} declares module {design['top']}")

    # Skip the parameter list
    first = re.search(r"\b(input|output|inout)\b", header)
    header = header[first.start():] if first else ""
    ports = []
    direction = None
    for item in header.split(","):
        words = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\[[^\]]*\]", " ", item))
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction == "output":
            ports.append(words[-1])
    if not ports:
        raise CheckError(f"found no output port of {design['top']} in {description}")
    return ports


def model_files(design, folder, description):
    files = []
    for macro in design.get("macros") or []:
        candidates = [pathlib.Path(folder) / f"{macro}{suffix}" for suffix in (".sv", ".v")]
        found = [path for path in candidates if path.is_file()]
        if not found:
            raise CheckError(f"no model of {macro}, listed in {description}, in {folder}")
        files.append(str(found[0]))
    return files


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def plan(options):
    designs = {"reference": read_design(options.reference), "candidate": read_design(options.candidate)}
    paths = {"reference": options.reference, "candidate": options.candidate}
    macros = {"reference": options.reference_macros, "candidate": options.candidate_macros}
    reference, candidate = designs["reference"], designs["candidate"]

    # Check that both benches run the same runs on the same top
    if reference["bench"]["plusargs"] != candidate["bench"]["plusargs"]:
        raise CheckError(f"the bench runs of {options.reference} and {options.candidate} differ")
    if reference["bench"]["top"] != candidate["bench"]["top"] or reference["top"] != candidate["top"]:
        raise CheckError(f"{options.reference} and {options.candidate} name different tops")
    ports = {side: output_ports(designs[side], paths[side]) for side in SIDES}
    if ports["reference"] != ports["candidate"]:
        raise CheckError(f"the output ports differ: {' '.join(ports['reference'])} against "
                         f"{' '.join(ports['candidate'])}")

    # Run both copies at the candidate's first clock, as its sign-off runs its bench
    period = candidate["clocks"][0]["period_ns"]
    if not isinstance(period, (int, float)) or period <= 0:
        raise CheckError(f"{options.candidate} gives its first clock no period")
    reference_period = reference["clocks"][0]["period_ns"]

    output = pathlib.Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    names = []
    with open(output / "runs.tsv", "w") as runs:
        for index, plusargs in enumerate(candidate["bench"]["plusargs"], start=1):
            name = run_name(plusargs)
            if name in names:
                raise CheckError(f"two bench runs are both named {name}")
            names.append(name)
            runs.write(f"run{index:02d}\t{name}\t{plusargs} +period_ns={period}\n")
    (output / "ports.txt").write_text("\n".join(ports["candidate"]) + "\n")
    (output / "top.txt").write_text(candidate["bench"]["top"] + "\n")

    # Write each copy's sources, defines and include folders, one a line
    for side in SIDES:
        design = designs[side]
        folder = output / side
        folder.mkdir(exist_ok=True)
        sources = model_files(design, macros[side], paths[side]) + design["files"] + design["bench"]["files"]
        missing = [name for name in sources if not pathlib.Path(name).is_file()]
        if missing:
            raise CheckError(f"{paths[side]} names {len(missing)} missing files, the first {missing[0]}")
        defines = (design.get("defines") or []) + (design["bench"].get("defines") or [])
        include = (design.get("inc") or []) + (design["bench"].get("inc") or [])
        (folder / "sources.txt").write_text("".join(f"{name}\n" for name in sources))
        (folder / "defines.txt").write_text("".join(f"{name}\n" for name in defines))
        (folder / "include.txt").write_text("".join(f"{name}\n" for name in include))

    print(f"{len(names)} bench runs of {options.candidate}, the same as {options.reference}'s")
    print(f"Both copies run with clk_core at {period} ns, the period of {options.candidate}"
          + (f" ({options.reference} gives {reference_period} ns)" if reference_period != period else ""))
    print(f"Output ports traced: {' '.join(ports['candidate'])}")
    return 0


def bench_verdict(path):
    try:
        lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    except OSError:
        return None
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    return verdicts[-1] if verdicts else None


# Problems that keep a run from counting as finished
def run_problems(folder, stem, label, ports):
    problems = []
    trace = folder / f"{stem}.trace"
    try:
        status = int((folder / f"{stem}.status").read_text().strip())
    except (OSError, ValueError):
        status = None
    verdict = bench_verdict(folder / f"{stem}.log")

    if not trace.is_file():
        problems.append(f"the {label}'s run left no trace at {trace}")
    elif trace.stat().st_size == 0:
        problems.append(f"the {label}'s run left an empty trace at {trace}")
    else:
        with open(trace) as lines:
            header = lines.readline().split()
            last = ""
            count = 0
            for line in lines:
                last = line
                count += 1
        expected = list(TRACE_COLUMNS) + ports
        if header != expected:
            problems.append(f"the {label}'s trace {trace} has the columns {' '.join(header)}, "
                            f"not {' '.join(expected)}")
        elif not last.startswith(END_MARK + " "):
            problems.append(f"the {label}'s run did not finish: {trace} has no end line")
        elif count < 2:
            problems.append(f"the {label}'s trace {trace} holds no clk_core cycle")
    if status is None:
        problems.append(f"the {label}'s run has no exit status at {folder / (stem + '.status')}, so it did not finish")
    elif status != 0:
        problems.append(f"the {label}'s run ended with status {status} (see {folder / (stem + '.log')})")
    if verdict is None:
        problems.append(f"the {label}'s run did not finish: no BENCH verdict in {folder / (stem + '.log')}")
    elif verdict != "BENCH PASS":
        problems.append(f"the {label}'s run ended in {verdict}")
    return problems


def split_trace_line(line, width, trace, number):
    fields = line.split()
    if len(fields) != width or not (fields[0].isdigit() and fields[1].isdigit()):
        raise CheckError(f"{trace}:{number}: cannot read '{line.strip()}'")
    return fields


# First difference of two traces: (cycles compared, message), or the cycle count and None where they
# are equal
def first_difference(reference, candidate, labels, columns):
    width = len(columns)
    with open(reference) as left, open(candidate) as right:
        left.readline()
        right.readline()
        number = 1
        while True:
            number += 1
            line_left = left.readline()
            line_right = right.readline()
            if line_left == line_right:
                if not line_left:
                    return number - 3, None
                continue
            ended = [not line or line.startswith(END_MARK + " ") for line in (line_left, line_right)]
            if any(ended):
                if not line_left or not line_right:
                    stopped = labels[0] if not line_left else labels[1]
                    return number - 2, (f"the traces differ in length: the {stopped}'s copy's trace stops "
                                        f"after {number - 2} cycles with no end line")
                if all(ended):
                    return number - 2, (f"the traces end differently after {number - 2} equal cycles: "
                                        f"'{line_left.strip()}' on the {labels[0]}'s copy, "
                                        f"'{line_right.strip()}' on the {labels[1]}'s")
                shorter, longer = (labels[0], labels[1]) if ended[0] else (labels[1], labels[0])
                return number - 2, (f"the traces differ in length: the {shorter}'s copy's trace ends after "
                                    f"{number - 2} cycles, the {longer}'s goes on")
            fields_left = split_trace_line(line_left, width, reference, number)
            fields_right = split_trace_line(line_right, width, candidate, number)
            if fields_left[:2] != fields_right[:2]:
                return number - 2, (f"the traces lose step at line {number}: cycle {fields_left[0]} at "
                                    f"{fields_left[1]} ps on the {labels[0]}'s copy, cycle {fields_right[0]} "
                                    f"at {fields_right[1]} ps on the {labels[1]}'s")
            cycle, time_ps = fields_left[:2]
            ports = [f"{columns[index]} ({fields_left[index]} on the {labels[0]}'s copy, "
                     f"{fields_right[index]} on the {labels[1]}'s)"
                     for index in range(2, width) if fields_left[index] != fields_right[index]]
            return number - 2, (f"first difference at clk_core cycle {cycle} ({int(time_ps) / 1000:.3f} ns) on "
                                + " and ".join(ports))


def compare(options):
    folder = pathlib.Path(options.plan)
    labels = (options.reference_label, options.candidate_label)
    try:
        runs = [line.rstrip("\n").split("\t") for line in (folder / "runs.tsv").read_text().splitlines()]
        ports = (folder / "ports.txt").read_text().split()
    except OSError as error:
        raise CheckError(f"no run plan in {folder}: {error}")
    if not runs or any(len(run) != 3 for run in runs) or not ports:
        raise CheckError(f"cannot read the run plan in {folder}")
    columns = list(TRACE_COLUMNS) + ports

    failed = 0
    cycles = 0
    for stem, name, _ in runs:
        problems = []
        for side, label in zip(SIDES, labels):
            problems += run_problems(folder / side, stem, label, ports)
        difference = None
        traces = [folder / side / f"{stem}.trace" for side in SIDES]
        if all(trace.is_file() and trace.stat().st_size > 0 for trace in traces):
            try:
                length, difference = first_difference(*traces, labels, columns)
            except CheckError as error:
                difference = str(error)
        if difference:
            problems.insert(0, difference)
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL: {name}: {problem}")
        else:
            cycles += length
            print(f"{name}: every output port equal on all {length} clk_core cycles")

    if failed:
        print(f"FAIL: {failed} of {len(runs)} runs differ or did not finish on both copies")
        return 1
    print(f"PASS: every output port equal on every clk_core cycle of all {len(runs)} runs "
          f"({cycles} cycles), the {labels[0]}'s copy against the {labels[1]}'s")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan", help="the runs and each copy's source lists")
    plan_parser.add_argument("--reference", required=True, help="the reference copy's design description")
    plan_parser.add_argument("--candidate", required=True, help="the compared copy's design description")
    plan_parser.add_argument("--reference-macros", required=True, help="folder of the reference copy's macro models")
    plan_parser.add_argument("--candidate-macros", required=True, help="folder of the compared copy's macro models")
    plan_parser.add_argument("--output", required=True)
    compare_parser = commands.add_parser("compare", help="the traces of every run, compared")
    compare_parser.add_argument("--plan", required=True, help="the folder that plan wrote and the runs filled")
    compare_parser.add_argument("--reference-label", default="reference")
    compare_parser.add_argument("--candidate-label", default="candidate")
    options = parser.parse_args()
    try:
        return plan(options) if options.command == "plan" else compare(options)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
