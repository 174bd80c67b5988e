#!/usr/bin/env python3
"""Setup slack by setup relation."""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_triage import ReportError, read_report, scene_of, unit_of  # noqa: E402

SCENE = "func SS"
CORE_CLOCKS = ("clk_core", "clk_half", "clk_qtr")
SPANS = {
    ("clk_core", "clk_core"): 1, ("clk_core", "clk_half"): 1, ("clk_core", "clk_qtr"): 1,
    ("clk_half", "clk_core"): 1, ("clk_half", "clk_half"): 2, ("clk_half", "clk_qtr"): 2,
    ("clk_qtr", "clk_core"): 1, ("clk_qtr", "clk_half"): 2, ("clk_qtr", "clk_qtr"): 4,
}
BOUNDED_GROUP = "path delay"
APB_CLOCK = "pclk"
# Edges are printed in ns to four digits, so each may be 0.05 ps off
EDGE_TOLERANCE_PS = 0.5
# Two readings of one path on one layout agree to the reports' last digit
SAME_SLACK_PS = 0.15


class RelationError(Exception):
    pass


def row_of(path):
    """Table row of a setup path: its section, launch and capture clock."""
    launch, capture = path["launch"], path["capture"]
    if path["group"] == BOUNDED_GROUP:
        return ("bounded", launch, capture)
    if (launch, capture) in SPANS:
        return ("relation", launch, capture)
    if launch == APB_CLOCK and capture == APB_CLOCK:
        return ("apb", launch, capture)
    raise RelationError(f"path from {path['start']} to {path['end']} in group {path['group']}: "
                        f"{launch} to {capture} is no setup relation of this block")


def span_of(row):
    """clk_core periods that a row loses when clk_core's period changes."""
    section, launch, capture = row
    if section == "relation":
        return SPANS[(launch, capture)]
    if section == "bounded":
        # The bounds of the asynchronous crossings are one clk_core period in every grade
        return 1
    return 0


def check_span(path, report_period):
    """Hold the interval between the path's clock edges to the span of its relation."""
    span = SPANS[(path["launch"], path["capture"])]
    if len(path["edges"]) != 2:
        raise RelationError(f"path to {path['end']} shows {len(path['edges'])} clock edges, not a launch "
                            f"and a capture edge")
    interval = path["edges"][1][1] - path["edges"][0][1]
    if abs(interval - span * report_period) > EDGE_TOLERANCE_PS:
        raise RelationError(f"path from {path['start']} to {path['end']} spans {interval:.1f} ps between its "
                            f"edges, not {span} x {report_period:g} ps as {path['launch']} to "
                            f"{path['capture']} should")


def read_setup_paths(name, scale, report_period):
    """Setup paths of one func SS report, each with its row."""
    if scene_of(name) != SCENE:
        raise RelationError(f"{name} is not a {SCENE} report (its path reads '{scene_of(name)}')")
    paths = [path for path in read_report(name, scale) if path["check"] == "setup"]
    if not paths:
        raise RelationError(f"{name} holds no setup path")
    for path in paths:
        path["row"] = row_of(path)
        if path["row"][0] == "relation":
            check_span(path, report_period)
    return paths


def worst(paths):
    return min(paths, key=lambda path: path["slack"]) if paths else None


def register(name):
    return name.rsplit("/", 1)[0] if name.endswith(("/D", "/SI", "/SE")) else name


def describe(path):
    return f"{path['start']} -> {register(path['end'])} ({unit_of(path['start'])} -> {unit_of(path['end_pin'])})"


def judge_rows(group_paths, pair_paths):
    """Worst slack of every row, exact where the reports show it, and otherwise its bounds."""
    rows = {("relation",) + key for key in SPANS} | {path["row"] for path in group_paths + pair_paths}
    judged = {}
    for row in sorted(rows, key=lambda row: (("relation", "bounded", "apb").index(row[0]), row)):
        group = row[2] if row[0] == "relation" else (BOUNDED_GROUP if row[0] == "bounded" else APB_CLOCK)
        in_group = worst([path for path in group_paths
                          if (path["group"] if row[0] != "apb" else path["capture"]) == group
                          and path["row"][0] == row[0]])
        listed = worst([path for path in group_paths if path["row"] == row])
        paired = worst([path for path in pair_paths if path["row"] == row])
        entry = {"row": row, "span": span_of(row), "path": None, "low": None, "high": None}

        # Take every clock pair's own worst path where the pair reports give it
        if pair_paths:
            if paired is None:
                if listed is not None:
                    raise RelationError(f"the pair reports hold no {row[1]} to {row[2]} path, and the group "
                                        f"report lists one to {listed['end']}")
                entry.update(status="no path")
            else:
                entry.update(status="exact", path=paired, low=paired["slack"], high=paired["slack"])
                if listed is not None and listed["slack"] < paired["slack"] - SAME_SLACK_PS:
                    raise RelationError(f"{row[1]} to {row[2]}: the group report lists {listed['slack']:.1f} ps "
                                        f"under the pair reports' worst {paired['slack']:.1f} ps, so they "
                                        f"are not of one layout")
                if listed is in_group and listed is not None \
                        and abs(listed["slack"] - paired["slack"]) > SAME_SLACK_PS:
                    raise RelationError(f"{row[1]} to {row[2]}: the group report's worst {listed['slack']:.1f} ps "
                                        f"and the pair reports' {paired['slack']:.1f} ps differ")
            judged[row] = entry
            continue

        # Bound the rest by their group's worst path
        # A group report lists the worst few endpoints of each group, each by its own worst path,
        # so a path of another relation may hide behind any listed endpoint. Only the group's
        # worst path is then the worst of its relation.
        if in_group is None:
            raise RelationError(f"missing report section: no path in group {group}")
        if listed is not None and listed["slack"] <= in_group["slack"]:
            entry.update(status="exact", path=listed, low=listed["slack"], high=listed["slack"])
        elif listed is not None:
            entry.update(status="listed", path=listed, low=in_group["slack"], high=listed["slack"])
        else:
            entry.update(status="not listed", low=in_group["slack"])
        judged[row] = entry
    return [judged[row] for row in judged]


def zero_slack_period(entries, report_period):
    """Largest clk_core period at which some row reaches zero slack, its row, or what leaves it open."""
    bounds = []
    for entry in entries:
        if not entry["span"] or entry["status"] == "no path":
            continue
        least = report_period - entry["high"] / entry["span"] if entry["high"] is not None else -math.inf
        most = report_period - entry["low"] / entry["span"]
        bounds.append((least, most, entry))
    if not bounds:
        raise RelationError("no row follows clk_core's period")
    found = max(bounds, key=lambda bound: bound[0])
    if found[2]["status"] != "exact":
        return None, found[2], found[1]
    for least, most, entry in bounds:
        if most > found[0] + 1e-6 and entry is not found[2]:
            return None, entry, most
    return found[0], found[2], None


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup slack of each setup relation in func mode at SS, read from OpenSTA full path "
        "reports (report_checks -path_delay max -format full or full_clock_expanded), with the slack at "
        "another clk_core period and the clk_core period at which the worst path has zero slack.")
    parser.add_argument("reports", nargs="*",
                        help="reports of the worst paths of each path group, such as the sign-off's "
                        "timing/func/SS/setup.rpt")
    parser.add_argument("--pairs", nargs="*", default=[],
                        help="reports of the worst paths of every ordered clock pair, such as the crossing "
                        "report's paths_func_ss.rpt, which make every relation exact")
    parser.add_argument("--period", type=float, default=888.88,
                        help="clk_core period in ps at which to give each slack (default 888.88)")
    parser.add_argument("--report-period", type=float, default=941.17,
                        help="clk_core period in ps of the reports (default 941.17)")
    parser.add_argument("--unit", choices=("ns", "ps"), default="ns", help="time unit of the reports")
    arguments = parser.parse_args()
    scale = 1000.0 if arguments.unit == "ns" else 1.0
    change = arguments.report_period - arguments.period

    if not arguments.reports:
        print("FAIL: no group report given")
        return 1

    # Read the reports
    group_paths, pair_paths = [], []
    try:
        for name, paths in [(name, group_paths) for name in arguments.reports] + \
                [(name, pair_paths) for name in arguments.pairs]:
            found = read_setup_paths(name, scale, arguments.report_period)
            groups = sorted({path["group"] for path in found})
            kind = "pair" if paths is pair_paths else "group"
            print(f"Read {name}: {len(found)} setup paths ({kind} report; groups {', '.join(groups)})")
            paths.extend(found)
        for clock in CORE_CLOCKS:
            if not any(path["group"] == clock for path in group_paths):
                raise RelationError(f"missing report section: no {clock} group in {' '.join(arguments.reports)}")
            if pair_paths and not any(path["capture"] == clock and path["row"][0] == "relation"
                                      for path in pair_paths):
                raise RelationError(f"missing report section: no path into {clock} in the pair reports")
        entries = judge_rows(group_paths, pair_paths)
        period, limiting, open_bound = zero_slack_period(entries, arguments.report_period)
    except (ReportError, RelationError) as error:
        print(f"FAIL: {error}")
        return 1

    # Print the table
    at = f"at {arguments.period:g}"
    columns = "{:<9} {:<9} {:<9} {:>4}  {:<10} {:>16} {:>16} {:>10}  {}"
    print(f"\nSetup slack by relation, {SCENE}, clk_core {arguments.report_period:g} ps (ps)\n")
    print(columns.format("launch", "capture", "kind", "span", "status", "worst slack", at, "zero at",
                         "worst path (start -> end, units)"))
    for entry in entries:
        section, launch, capture = entry["row"]
        span = entry["span"]
        low, high = entry["low"], entry["high"]
        slack = moved = zero = "-"
        if entry["status"] == "exact":
            slack = f"{low:+.1f}"
            moved = f"{low - span * change:+.1f}"
        elif entry["status"] == "listed":
            slack = f"{low:+.1f} to {high:+.1f}"
            moved = f"{low - span * change:+.1f} to {high - span * change:+.1f}"
        elif entry["status"] == "not listed":
            slack = f">= {low:+.1f}"
            moved = f">= {low - span * change:+.1f}"
        if span and entry["status"] == "exact":
            zero = f"{arguments.report_period - low / span:.1f}"
        elif span and entry["status"] in ("listed", "not listed"):
            zero = f"<= {arguments.report_period - low / span:.1f}"
        print(columns.format(launch, capture, {"relation": "clock", "bounded": "max_delay", "apb": "pclk"}[section],
                             span or "-", entry["status"], slack, moved, zero,
                             describe(entry["path"]) if entry["path"] else "-"))
    print("\nspan: clk_core periods from launch to capture edge. max_delay bounds follow clk_core's period, "
          "pclk does not.")
    if any(entry["status"] in ("listed", "not listed") for entry in entries):
        print("A group report lists a few endpoints of each group, each by its worst path, so only a group's "
              "worst path is exact; other relations lie between the group's worst and their listed path.")

    # Give the zero-slack period and the worst row at the other period
    if period is None:
        print(f"FAIL: the zero-slack period is not decided by these reports: {limiting['row'][1]} to "
              f"{limiting['row'][2]} could reach {open_bound:.1f} ps; give the worst paths of every clock "
              f"pair (--pairs)")
        return 1
    print(f"\nZero slack at clk_core {period:.1f} ps, from {limiting['row'][1]} to {limiting['row'][2]} "
          f"(largest over the rows of period less slack / span)")
    exact = [entry for entry in entries if entry["status"] == "exact" and entry["span"]]
    lowest = min(exact, key=lambda entry: entry["low"] - entry["span"] * change)
    lowest_slack = lowest["low"] - lowest["span"] * change
    undecided = [entry for entry in entries if entry["status"] in ("listed", "not listed") and entry["span"]
                 and entry["low"] - entry["span"] * change < lowest_slack]
    if undecided:
        print(f"Worst at {arguments.period:g} ps: not decided by these reports ({undecided[0]['row'][1]} to "
              f"{undecided[0]['row'][2]} may lie under {lowest_slack:+.1f} ps)")
    else:
        print(f"Worst at {arguments.period:g} ps: {lowest['row'][1]} to {lowest['row'][2]}, {lowest_slack:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
