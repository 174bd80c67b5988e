#!/usr/bin/env python3
"""Clock-gate timing views for the crossing report."""

import argparse
import re
import sys

# The open-gate fall arc of every ICG cell, whose condition is dropped
OPEN_GATE_CONDITION = "(ENA)+(!ENA*SE)"
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
WHEN = re.compile(r"^\s*when\s*:\s*\"([^\"]*)\"\s*;")
RELATED_PIN = re.compile(r"^\s*related_pin\s*:\s*\"?(\w+)\"?\s*;")


def braces(line):
    bare = re.sub(r"\"[^\"]*\"", "", line)
    return bare.count("{") - bare.count("}")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a sequential Liberty file without the condition on each clock gate's "
        "open-gate CLK to GCLK fall arc. With scan_en held at 1 the timer takes that condition as "
        "met and then disables the unconditional arc, which carries the rising edge, so no gated "
        "register would be clocked in shift mode.")
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.source) as source:
            lines = source.readlines()
    except OSError as error:
        print(f"FAIL: cannot read {arguments.source}: {error.strerror}")
        return 1

    # Track the group nesting and hold each timing group until its end
    stack = []
    gates = set()
    dropped = set()
    output = []
    held = None
    for line in lines:
        match = GROUP.match(line)
        if match:
            stack.append((match.group(1), match.group(2).strip()))
            if match.group(1) == "cell" and match.group(2).startswith("ICG"):
                gates.add(match.group(2))
        in_gate_arc = (len(stack) >= 3 and stack[-1][0] == "timing" and stack[-2] == ("pin", "GCLK")
                       and stack[0][0] == "library" and any(kind == "cell" and name.startswith("ICG")
                                                            for kind, name in stack))
        if in_gate_arc and held is None:
            held = {"lines": [], "when": None, "related": None, "depth": len(stack)}
        if held is not None:
            held["lines"].append(line)
            when = WHEN.match(line)
            if when and len(stack) == held["depth"]:
                held["when"] = len(held["lines"]) - 1
                held["condition"] = when.group(1).replace(" ", "")
            related = RELATED_PIN.match(line)
            if related and len(stack) == held["depth"]:
                held["related"] = related.group(1)
        else:
            output.append(line)

        # Open unnamed groups and close the groups that end on this line
        change = braces(line) - (1 if match else 0)
        for _ in range(max(change, 0)):
            stack.append(("", ""))
        for _ in range(max(-change, 0)):
            if not stack:
                print(f"FAIL: {arguments.source}: unbalanced braces")
                return 1
            kind, _name = stack.pop()
            if held is not None and len(stack) < held["depth"]:
                if (held["when"] is not None and held["related"] == "CLK"
                        and held["condition"] == OPEN_GATE_CONDITION):
                    del held["lines"][held["when"]]
                    cell = next(name for kind, name in stack if kind == "cell")
                    dropped.add(cell)
                output.extend(held["lines"])
                held = None

    # Refuse a file whose gates were not all found
    if stack:
        print(f"FAIL: {arguments.source}: {len(stack)} groups left open")
        return 1
    if not gates:
        print(f"FAIL: {arguments.source} holds no ICG cell")
        return 1
    if dropped != gates:
        print(f"FAIL: {arguments.source}: no open-gate arc condition in {', '.join(sorted(gates - dropped))}")
        return 1

    with open(arguments.output, "w") as target:
        target.writelines(output)
    print(f"Wrote {arguments.output}: open-gate arc condition dropped in {len(dropped)} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
