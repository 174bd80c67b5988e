# Committed vector checks

import itertools
import re
from pathlib import Path

import pytest

from model import make_cases
from model.ppe_model import AmbiguousCase, Outcome, burst_bound, max_lead, run_case

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
WIDTHS = {"config.memh": 16, "bursts.memh": 128, "events.memh": 16, "expect.memh": 40,
          "counts.memh": 8, "training2.memh": 16, "program.memh": 16}
WIDTH = make_cases.replay_width()

# Outcome of every event for each case, silent slots as None
R, NW, OV, SH, NS = (Outcome.RECORD, Outcome.NO_WORD, Outcome.OVERRUN, Outcome.SHORT,
                     Outcome.NO_SYNC)
PURPOSES = {
    "workload": [R] * 8,
    "schedule": [R, NW, R, NW, R, NW, R, R, R, None, R, R, None, None, None, R, NW, R],
    "drops": [R, R, OV, SH, NS, R],
    "onu_repeat": [R] * 5,
    "swap": [R] * 4,
    "program": [R] * 16,
    "missing_word": [R, R, NW, R, R, R, R, R, R, R, R, NW, R, R, R, R],
}


def differences(expected_root, actual_root):
    found = []
    for expected in sorted(expected_root.rglob("*")):
        if expected.is_dir():
            continue
        actual = actual_root / expected.relative_to(expected_root)
        if not actual.exists() or actual.read_bytes() != expected.read_bytes():
            found.append(str(expected.relative_to(expected_root)))
    return found


def check_format(path):
    lines = path.read_text().split("\n")
    assert lines[-1] == "", f"{path}: no newline at the end"
    assert lines[0] == make_cases.HEADER, f"{path}: first line"
    pattern = re.compile(f"^[0-9a-f]{{{WIDTHS[path.name]}}}$")
    for number, line in enumerate(lines[1:-1], start=2):
        assert pattern.match(line), f"{path}:{number}: {line!r}"


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    make_cases.write_readme(root, WIDTH)
    for name in make_cases.CASES:
        make_cases.write_case(name, root, WIDTH)
    return root


def test_committed_cases_are_current(fresh):
    assert CASES.is_dir(), "tests/cases is missing"
    # Compare only what the generator writes; other folders hold hand-written inputs of other checks
    generated = set(make_cases.CASES) | {"README.rst"}
    extra = [name for name in differences(CASES, fresh) if name.split("/")[0] in generated]
    stale = differences(fresh, CASES) + extra
    assert not stale, f"regenerate with {make_cases.COMMAND}: {stale}"


def test_file_format(fresh):
    for path in sorted(fresh.rglob("*.memh")):
        print(f"format {path.relative_to(fresh)}")
        check_format(path)


def test_checks_catch_a_changed_file(fresh, tmp_path):
    copy = tmp_path / "copy"
    for path in fresh.rglob("*"):
        if path.is_file():
            target = copy / path.relative_to(fresh)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_bytes(path.read_bytes())
    expect = copy / "drops" / "expect.memh"
    lines = expect.read_text().split("\n")
    lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
    lines.insert(2, lines[2].upper())
    expect.write_text("\n".join(lines))
    assert differences(fresh, copy) == ["drops/expect.memh"]
    with pytest.raises(AssertionError):
        check_format(expect)


def test_case_counts(fresh):
    for name in make_cases.CASES:
        events = (fresh / name / "events.memh").read_text().split("\n")[1:-1]
        config = (fresh / name / "config.memh").read_text().split("\n")[1:]
        expect = (fresh / name / "expect.memh").read_text().split("\n")[1:-1]
        bursts = (fresh / name / "bursts.memh").read_text().split("\n")[1:-1]
        assert int(config[2], 16) == len(events) <= (8 if name == "workload" else 32)
        assert int(config[3], 16) == len(expect)
        assert len(bursts) == 64 * len(events)
        assert len(config) - 1 == 132


def test_width_from_rtl(tmp_path):
    print(f"REPLAY_WIDTH {WIDTH} in {make_cases.TOP.name}")
    assert WIDTH >= 1
    top = tmp_path / "top.sv"
    top.write_text("module ppe #(\n  // parameter int REPLAY_WIDTH = 2\n  parameter int REPLAY_WIDTH = 3\n);\n")
    assert make_cases.replay_width(top) == 3
    for text in ("module ppe #(\n  parameter int LANES = 2\n);\n",
                 "module ppe #(\n  parameter int REPLAY_WIDTH\n);\n",
                 "  parameter int REPLAY_WIDTH = 1,\n  parameter int REPLAY_WIDTH = 2\n"):
        top.write_text(text)
        with pytest.raises(ValueError):
            make_cases.replay_width(top)
    with pytest.raises(FileNotFoundError):
        make_cases.replay_width(tmp_path / "missing.sv")


def event_outcomes(builder, result):
    by_index = {burst.index: burst.outcome for burst in result.bursts}
    return [by_index.get(index) for index in range(len(builder.events))]


@pytest.mark.parametrize("width", [1, 2, 3])
def test_cases_keep_their_purpose(width):
    spacing, limit = burst_bound(width), max_lead(width)
    for name in make_cases.CASES:
        print(f"W = {width}: {name}")
        builder, config, text, result = make_cases.build_case(name, width)
        make_cases.check_case(name, builder, result)
        assert event_outcomes(builder, result) == PURPOSES[name]

    # workload at S_min with leads at both ends and repeated ONUs
    builder, _, _, result = make_cases.build_case("workload", width)
    assert [event.spacing for event in builder.events[1:]] == [spacing] * 7
    leads = [event.lead for event in builder.events]
    assert min(leads) == 16 and max(leads) == limit
    onus = [record.onu for record in result.records]
    assert any(a == b for a, b in zip(onus, onus[1:]))
    assert any(onus[i] in onus[:i - 1] for i in range(2, len(onus)))

    # each word no earlier than the previous slot's start, and leads outside 16 to L_max only
    # where the schedule case sends a late or a stale word
    for name in make_cases.CASES:
        builder, _, _, _ = make_cases.build_case(name, width)
        starts = list(itertools.accumulate(event.spacing for event in builder.events))
        for index, (event, start) in enumerate(zip(builder.events, starts)):
            if event.lead and index:
                assert start - event.lead >= starts[index - 1], (name, index)
        odd = [event.lead for event in builder.events
               if event.lead and not 16 <= event.lead <= limit]
        assert odd == ([8, limit + 1] if name == "schedule" else []), name

    # the schedule case: a word at lead L_max pairs, one at L_max + 1 does not, and every word
    # that does not pair is lost: the late word, the stale word and three silent slots' words
    builder, _, _, result = make_cases.build_case("schedule", width)
    by_lead = {builder.events[burst.index].lead: burst.outcome for burst in result.bursts}
    assert by_lead[limit] == R and by_lead[limit + 1] == NW and by_lead[8] == NW
    assert sum(event.silent for event in builder.events) == 4
    assert result.counters["WORDS_LOST"] == 6
    assert [record.tag for record in result.records[4:8]] == [0x7000, 0x7001, 0x7002, 0x7003]

    # the missing word case: every record carries its own burst's word
    builder, _, _, result = make_cases.build_case("missing_word", width)
    for burst in result.bursts:
        if burst.record is not None:
            assert burst.word.pack() == builder.events[burst.index].word
    assert result.counters["DROP_NO_WORD"] == 2 and result.counters["WORDS_LOST"] == 0


def test_wider_spacing_is_needed_at_width_1():
    print("checking that the width 2 workload overruns at width 1")
    builder, config, _, _ = make_cases.build_case("workload", 2)
    config.width = 1
    try:
        result = run_case(config, builder.events)
    except AmbiguousCase:
        return
    assert event_outcomes(builder, result) != PURPOSES["workload"]
