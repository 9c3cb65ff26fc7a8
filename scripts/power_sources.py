#!/usr/bin/env python3
"""Supply feed points on the M9 straps under the bump pads."""

import argparse
import re
import sys


def read_def(path):
    units, die, straps, net = 1000, None, {}, None
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match and net:
                    width, x1, y1, x2, y2 = match.groups()
                    if x2 not in ("*", x1):
                        continue
                    straps.setdefault(net, []).append(
                        (int(x1) / units, int(width) / units, int(y1) / units, int(y2) / units))
    if die is None or not straps:
        sys.exit(f"power_sources.py: no die area or no M9 straps in {path}")
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=4.0)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"power_sources.py: no M9 straps on {net}")
    x0, y0, x1, y1 = die
    half = args.pitch / 2

    # Lay a grid of half the pitch over the die, centred, and alternate the rails on it
    # Each rail's bumps then stand PITCH apart in x and y, and the other rail's bumps sit
    # between them. Points go on every strap of the bump's net under its pad, STEP apart.
    columns = int((x1 - x0 - args.pad) // half) + 1
    rows = int((y1 - y0 - args.pad) // half) + 1
    left = x0 + (x1 - x0 - (columns - 1) * half) / 2
    bottom = y0 + (y1 - y0 - (rows - 1) * half) / 2
    print(f"# power_sources.py: die {x1 - x0:.2f} x {y1 - y0:.2f} um, bump grid {columns} x {rows} "
          f"at {half:g} um from ({left:.2f}, {bottom:.2f}), {args.pad:g} um pads", file=sys.stderr)

    offsets = [step * args.step for step in range(int(args.pad / 2 // args.step) + 1)]
    offsets = sorted({-value for value in offsets} | set(offsets))
    offsets = [value for value in offsets if abs(value) < args.pad / 2]
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = left + column * half
            y = bottom + row * half
            under = [strap for strap in straps[net] if abs(strap[0] - x) <= (args.pad + strap[1]) / 2]
            if not under:
                sys.exit(f"power_sources.py: the {net} pad at ({x:.2f}, {y:.2f}) covers no {net} strap")
            bumps[net] += 1
            for strap_x, _, strap_bottom, strap_top in under:
                points[net].append([(strap_x, y + offset) for offset in offsets
                                    if strap_bottom <= y + offset <= strap_top])

    # Print one line for each strap under a pad
    for net in ("VDD", "VSS"):
        count = sum(len(line) for line in points[net])
        print(f"# power_sources.py: {net} {bumps[net]} bumps, {count} points", file=sys.stderr)
        print(f"sources.{net} = [")
        for line in points[net]:
            print("    " + " ".join(f'["M9", {x:.3f}, {y:.3f}],' for x, y in line))
        print("]")


if __name__ == "__main__":
    main()
