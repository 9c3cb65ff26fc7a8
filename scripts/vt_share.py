#!/usr/bin/env python3
"""Threshold-voltage mix of a layout's cells; fails above the SLVT limit.

usage: vt_share.py DEF_OR_NETLIST [--limit 25]
Taps, fill and decap cells are not counted; neither are the SRAMs.
"""

import argparse
import re
import sys
from collections import Counter

VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_def(path):
    masters, inside = Counter(), False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            if inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(2)] += 1
    raise ValueError(f"{path} has no COMPONENTS section")


def masters_of_netlist(path):
    text = open(path).read()
    found = re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL))\s", text, re.M)
    if not found:
        raise ValueError(f"{path} holds no ASAP7 cells")
    return Counter(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()
    try:
        masters = masters_of_def(args.design) if args.design.endswith(".def") else masters_of_netlist(args.design)
    except (OSError, ValueError) as error:
        print(f"FAIL: could not count: {error}")
        sys.exit(2)
    counts = Counter()
    for master, count in masters.items():
        match = VT.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += count
    total = sum(counts.values())
    if total == 0:
        print("FAIL: no standard cells counted")
        sys.exit(2)
    print(f"cells {total} in {args.design}")
    for key, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"  {label:4} {counts[key]:7d}  {100.0 * counts[key] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.1f}% is above {args.limit:.0f}%")
        sys.exit(1)
    print(f"PASS: SLVT share {share:.1f}% (at most {args.limit:.0f}%)")


if __name__ == "__main__":
    main()
