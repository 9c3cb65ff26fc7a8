#!/usr/bin/env python3
"""Writes a deliberately wrong copy of the ECO's layout for the checks' self-test.

usage: eco_bad_inputs.py OUT_DIR ECO.def REGISTER
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bad_inputs import move_pin, write  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    out, placed, register = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    design = open(placed).read()

    # Clock the new register from a leaf behind an inserted clock gate
    write(f"{out}/eco_register_gated.def", move_pin(design, register, "CLK", r"\( clockgate\S* GCLK \)"))


if __name__ == "__main__":
    main()
