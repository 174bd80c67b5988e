#!/usr/bin/env python3
"""Results of the ECO 1 loss counter proof."""

import argparse
import csv
import sys

BASE_ASSERTS = ["increment_in_range", "saturates", "holds_full", "clear_wins", "leaves_full_by_clear"]
BASE_COVERS = ["reaches_full", "held_full", "cleared_with_increment"]

# Properties that each harness must carry, by counter
HARNESSES = {
    "capture": {
        "counters": ["DROP_OVERRUN", "DROP_NO_WORD", "DROP_SHORT", "DROP_NO_SYNC"],
        "asserts": BASE_ASSERTS,
        "covers": BASE_COVERS,
    },
    "queue": {
        "counters": ["WORDS_LOST"],
        "asserts": BASE_ASSERTS,
        "covers": BASE_COVERS,
    },
}

METHODS = {"pdr": "asserts", "induction": "asserts", "cover": "covers"}
RESULT_WORDS = {"PASS": "proved", "FAIL": "FAILED", "UNKNOWN": "undecided"}
COVER_WORDS = {"PASS": "reached", "FAIL": "unreached", "UNKNOWN": "undecided"}


def parse_name(name):
    # capture_counters.\drop_short_check.double_step.saturates -> DROP_SHORT, saturates
    parts = name.replace("\\", "").split(".")
    if len(parts) < 3 or not parts[1].endswith("_check"):
        raise ValueError(f"unexpected property name {name!r}")
    return parts[1][: -len("_check")].upper(), parts[-1]


def read_status(path):
    results = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} holds no property")
    for row in rows:
        counter, prop = parse_name(row["name"])
        results[(row["task_name"], counter, prop)] = row["status"]
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("status", help="status table written by sby --statusfmt csv --latest")
    parser.add_argument("tasks", nargs="+", help="tasks that were run, such as capture_pdr")
    parser.add_argument("--expect-failure", metavar="COUNTER",
                        help="require failures on this counter alone, as for a planted fault")
    parser.add_argument("--table", help="file for the result of every property")
    args = parser.parse_args()

    try:
        results = read_status(args.status)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read the proof results: {error}")
        return 1

    # Look up every expected property
    problems = []
    failed = []
    rows = []
    summary = {}
    expected = set()
    for task in args.tasks:
        harness, _, method = task.rpartition("_")
        if harness not in HARNESSES or method not in METHODS:
            print(f"FAIL: unknown task {task}")
            return 1
        kind = METHODS[method]
        words = COVER_WORDS if kind == "covers" else RESULT_WORDS
        for counter in HARNESSES[harness]["counters"]:
            good = 0
            for prop in HARNESSES[harness][kind]:
                expected.add((task, counter, prop))
                status = results.get((task, counter, prop), "missing")
                rows.append((counter, prop, task, words.get(status, status)))
                if status == "PASS":
                    good += 1
                elif status == "FAIL" and kind == "asserts":
                    failed.append((counter, prop, task))
                else:
                    problems.append(f"{counter} {prop} in {task}: {words.get(status, status)}")
            verb = "reached" if kind == "covers" else "proved"
            summary.setdefault(counter, []).append(
                f"{task} {good}/{len(HARNESSES[harness][kind])} {verb}")

    for task, counter, prop in sorted(set(results) - expected):
        if task in args.tasks:
            problems.append(f"{counter} {prop} in {task}: not in the list of properties")

    # Write every result, and print them by counter
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"{'counter':<14}{'property':<24}{'task':<20}result\n")
            for counter, prop, task, result in sorted(rows):
                handle.write(f"{counter:<14}{prop:<24}{task:<20}{result}\n")
    for counter, items in summary.items():
        print(f"{counter:<14}{', '.join(items)}")
    for counter, prop, task in failed:
        print(f"{counter:<14}{prop} FAILED in {task}")

    if args.expect_failure:
        wrong = [f"{counter} {prop} in {task}" for counter, prop, task in failed
                 if counter != args.expect_failure]
        if problems or wrong:
            for line in problems + [f"{item}: FAILED, though only {args.expect_failure} was planted"
                                    for item in wrong]:
                print(f"FAIL: {line}")
            return 1
        if not failed:
            print(f"FAIL: the proof passed, though {args.expect_failure} was planted to wrap")
            return 1
        names = ", ".join(sorted({prop for _, prop, _ in failed}))
        print(f"PASS: the proof fails on {args.expect_failure} alone ({names}), as planted")
        return 0

    problems += [f"{counter} {prop} in {task}: FAILED" for counter, prop, task in failed]
    if problems:
        for line in problems:
            print(f"FAIL: {line}")
        return 1
    print(f"PASS: {len(rows)} properties proved or reached in {len(args.tasks)} tasks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
