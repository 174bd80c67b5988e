# Committed vector checks

import re
from pathlib import Path

import pytest

from model import make_cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
WIDTHS = {"config.memh": 16, "bursts.memh": 128, "events.memh": 16, "expect.memh": 40,
          "counts.memh": 8, "training2.memh": 16}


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
    make_cases.write_readme(root)
    for name in make_cases.CASES:
        make_cases.write_case(name, root)
    return root


def test_committed_cases_are_current(fresh):
    assert CASES.is_dir(), "tests/cases is missing"
    stale = differences(fresh, CASES) + differences(CASES, fresh)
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
        assert int(config[2], 16) == len(events) <= 16
        assert int(config[3], 16) == len(expect)
        assert len(bursts) == 64 * len(events)
        assert len(config) - 1 == 132
