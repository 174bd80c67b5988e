#!/usr/bin/env python3
"""Run-time copies of the kit's cell models for each threshold, and clock gate models for Verilator."""

import argparse
import pathlib
import re
import sys

SUFFIXES = ("R", "L", "SL")

# Latch the enable while the clock is low and pass the clock while it is latched
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT model files")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    output = pathlib.Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    try:
        texts = {pathlib.Path(model).stem: pathlib.Path(model).read_text() for model in options.models}
    except OSError as error:
        print(f"FAIL: {error}")
        return 1

    # Rename the cells for each threshold
    for stem, text in texts.items():
        if "_ASAP7_75t_R" not in text:
            print(f"FAIL: {stem} holds no RVT cell")
            return 1
        for suffix in SUFFIXES:
            (output / f"{stem}_{suffix}.v").write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))

    # Clock gates, which the Liberty reader leaves out
    gates = [gate for text in texts.values() for gate in re.findall(r"^module\s+(ICG\w+)_ASAP7_75t_R\b", text, re.M)]
    if not gates:
        print("FAIL: no clock gate in the models")
        return 1
    (output / "clock_gates.v").write_text("".join(CLOCK_GATE.format(name=f"{gate}_ASAP7_75t_{suffix}")
                                                  for gate in gates for suffix in SUFFIXES))
    print(f"Wrote {len(texts) * len(SUFFIXES)} model files and {len(gates) * len(SUFFIXES)} clock gates "
          f"to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
