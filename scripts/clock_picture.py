#!/usr/bin/env python3
"""Draws the routed clock tree of a DEF with the SRAM clock gates marked, as ImageMagick vector graphics.

usage: clock_picture.py --def FINAL.def --lef MACRO.lef ... -o PICTURE.mvg
"""

import argparse
import re
import sys

WIDTH = 1400


def fail(message):
    print(f"FAIL clock_picture: {message}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("-o", dest="out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die or "\nNETS" not in text:
        fail(f"{args.def_file} has no units, die area or nets")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    scale = WIDTH / (x1 - x0)
    height = (y1 - y0) * scale
    sizes = macro_sizes(args.lef)

    def point(x, y):
        return (x / dbu - x0) * scale, height - (y / dbu - y0) * scale

    # Read the SRAMs, their gates and the gates' feed buffers
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros, gates, feeds = [], [], []
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        name, master, x, y, orient = found.groups()
        if master.startswith("fakeram"):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            macros.append((name, master, int(x), int(y), orient))
        elif "u_ram_gate" in name:
            gates.append((name, int(x), int(y)))
        elif name.startswith("sram_clock"):
            feeds.append((name, int(x), int(y)))
    if len(macros) != 10 or len(gates) != 10:
        fail(f"{len(macros)} SRAMs and {len(gates)} SRAM clock gates found, not 10 and 10")

    # Read the wires of the clock nets, the gated SRAM clocks and the feeds apart
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    wires = {"tree": [], "feed": [], "sram": []}
    clock_nets = 0
    for found in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        name, body = found.groups()
        if "+ USE CLOCK" not in body:
            continue
        clock_nets += 1
        kind = "feed" if name.startswith("sram_clock") else "sram" if "u_ram_gate" in body else "tree"
        for segment in re.split(r"\bNEW\b|\+ ROUTED", body)[1:]:
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) >= 2:
                wires[kind].append(points)
    if clock_nets == 0 or not wires["tree"]:
        fail("no routed clock net found")

    lines = [f"viewbox 0 0 {WIDTH:.0f} {height + 40:.0f}", "fill white", f"rectangle 0,0 {WIDTH:.0f},{height + 40:.0f}",
             'font "DejaVu-Sans"', "font-size 13"]
    for name, master, x, y, orient in macros:
        width, tall = sizes[master]
        left, top = point(x, y + tall * dbu)
        label = name.replace("\\", "").replace(".u_ram", "")
        lines += ['fill "#e8e8e8"', 'stroke "#808080"', "stroke-width 1",
                  f"rectangle {left:.1f},{top:.1f} {left + width * scale:.1f},{top + tall * scale:.1f}",
                  'fill "#404040"', "stroke none", f'text {left + 4:.1f},{top + 16:.1f} "{label}"']
    styles = {"tree": ("#5a7fb0", 1.0), "feed": ("#e08000", 2.5), "sram": ("#d02020", 3.0)}
    lines.append("fill none")
    for kind in ("tree", "feed", "sram"):
        colour, width = styles[kind]
        lines += [f'stroke "{colour}"', f"stroke-width {width}"]
        for points in wires[kind]:
            ends = [point(x, y) for x, y in points]
            lines += [f"line {a:.1f},{b:.1f} {c:.1f},{d:.1f}" for (a, b), (c, d) in zip(ends, ends[1:])]
    lines += ['fill "#e08000"', "stroke none"]
    for name, x, y in feeds:
        a, b = point(x, y)
        lines.append(f"rectangle {a - 5:.1f},{b - 5:.1f} {a + 5:.1f},{b + 5:.1f}")
    lines += ['fill "#d02020"', "stroke black", "stroke-width 1"]
    for name, x, y in gates:
        a, b = point(x, y)
        lines.append(f"circle {a:.1f},{b:.1f} {a + 7:.1f},{b:.1f}")
    lines += ["fill black", "stroke none", "font-size 16",
              f'text 8,{height + 28:.0f} "{args.title} Clock tree (blue), SRAM gate feed buffers and wires (orange), '
              f'SRAM clock gates (red circles) and gated SRAM clocks (red)"']
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"clock picture: {clock_nets} clock nets, {len(gates)} SRAM gates, {len(feeds)} feed buffers -> {args.out}")


if __name__ == "__main__":
    main()
