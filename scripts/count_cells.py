#!/usr/bin/env python3
"""Cell count of a flat netlist by kind and threshold voltage."""

import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py NETLIST")
    text = open(sys.argv[1]).read()
    masters = Counter(m.group(1) for m in CELL.finditer(text) if m.group(1) not in KEYWORDS)
    if not masters:
        sys.exit(f"count_cells.py: no cells found in {sys.argv[1]}")
    macros = sum(n for name, n in masters.items() if name.startswith("fakeram"))
    flops = sum(n for name, n in masters.items() if re.match(r"(DFF|SDF|ASYNC)", name))
    gates = sum(n for name, n in masters.items() if name.startswith("ICG"))
    buffers = sum(n for name, n in masters.items() if re.match(r"(BUF|TIE)", name))
    vt = Counter()
    for name, n in masters.items():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if match:
            vt[match.group(1)] += n
    cells = sum(vt.values())
    print(f"cells {cells} (macros {macros} besides)")
    print(f"flops {flops}, clock gates {gates}, buffers and ties {buffers}")
    for key, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        share = 100.0 * vt[key] / cells if cells else 0.0
        print(f"{label} {vt[key]} ({share:.1f}%)")


if __name__ == "__main__":
    main()
