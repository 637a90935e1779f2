#!/usr/bin/env python3
"""Writes one SPEF for each corner from a nominal extraction."""

# Each corner's capacitance is the nominal extraction's times the set-up's RC corner
# factor (flow/setup/wires.py), as sign-off scales its own extraction. Only the
# C_UNIT line changes, so every value stays exactly as extracted.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "setup"))
import wires  # noqa: E402

CORNERS = ("slow", "typ", "fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="stem of the outputs: STEM_CORNER.spef")
    args = parser.parse_args()

    text = args.spef.read_text()
    units = re.findall(r"^\*C_UNIT 1 PF$", text, flags=re.MULTILINE)
    if len(units) != 1:
        sys.exit(f"{args.spef}: expected one '*C_UNIT 1 PF' line, found {len(units)}")

    for corner in CORNERS:
        scale = wires.CORNER_CAPACITANCE.get(corner, 1.0)
        scaled = re.sub(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale:g} PF", text, count=1, flags=re.MULTILINE)
        path = args.out.parent / f"{args.out.name}_{corner}.spef"
        path.write_text(scaled)
        print(f"{path}: capacitance times {scale:g}")


if __name__ == "__main__":
    main()
