#!/usr/bin/env python3
"""Bad copies of a layout's spare cells.

usage: spare_bad_inputs.py OUT_DIR FINAL.def GROUP
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bad_inputs import move_pin, write  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    out, layout, group = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    design = open(layout).read()
    prefix = f"spare_g{group}"

    # Leave one spare out of the layout, with its connections
    line = re.search(rf"^\s*- {prefix}_nand0 .*?;\n", design, re.M)
    if not line:
        sys.exit(f"spare_bad_inputs.py: no {prefix}_nand0 in the DEF")
    text = design[:line.start()] + design[line.end():]
    write(f"{out}/spare_missing.def", re.sub(rf" ?\( {prefix}_nand0 \w+ \)", "", text))

    # Take one spare input off its tie and onto scan_mode
    write(f"{out}/spare_untied.def", move_pin(design, f"{prefix}_nor", "A", r"\( PIN scan_mode \)"))

    # Let one spare output drive scan_mode's net
    net = re.search(r"^\s*- (\S+) \( PIN scan_mode \)", design, re.M)
    if not net:
        sys.exit("spare_bad_inputs.py: no net on scan_mode in the DEF")
    write(f"{out}/spare_loaded.def", design[:net.end()] + f" ( {prefix}_inv0 Y )" + design[net.end():])

    # Clock the spare flop from a clock gate
    write(f"{out}/spare_flop_gated.def", move_pin(design, f"{prefix}_flop", "CLK", r"\( clockgate\S* GCLK \)"))


if __name__ == "__main__":
    main()
