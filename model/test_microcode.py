# Default program checks

import re
from pathlib import Path

from model.microcode import DEFAULT_PROGRAM, decode, encode

SPEC = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"
TABLE = (0x000000000080, 0x000000830D00, 0x000000040180, 0x00000F080242, 0x000000000280,
         0x000000700120)


def spec_program():
    text = SPEC.read_text()
    section = text[text.index("Default program"):]
    section = section[:section.index("\nOutput\n")]
    rows = re.findall(r"\*\s+-\s+(\d+)\s*\n\s+-\s+(0x[0-9A-Fa-f]{12})", section)
    return [int(word, 16) for _, word in sorted(rows, key=lambda row: int(row[0]))]


def test_default_program_matches_table():
    print("default program:", " ".join(f"{word:012x}" for word in DEFAULT_PROGRAM))
    assert DEFAULT_PROGRAM == TABLE


def test_default_program_matches_specification():
    assert tuple(spec_program()) == DEFAULT_PROGRAM


def test_field_round_trip():
    fields = decode(0x00000F080242)
    assert fields["solve"] == 1 and fields["mask"] == 15 and fields["wait"] == 4
    assert fields["flow"] == 2 and fields["next"] == 2
    assert encode(**{name: value for name, value in fields.items() if value}) == 0x00000F080242


def test_field_overflow_rejected():
    try:
        encode(count=64)
    except ValueError:
        return
    raise AssertionError("an oversized field was accepted")
