#!/usr/bin/env python3
# Routing use in windows of a routed layout

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import statements  # noqa: E402

LAYERS = [f"M{index}" for index in range(1, 8)]
KINDS = ("signal", "power", "cells", "macro")


class Failure(Exception):
    pass


def say(message):
    print(f"zero_point_routing: {message}", flush=True)


def read_tech(path):
    """Direction, width and spacing of each routing layer, and the fixed vias."""
    layers, vias = {}, {}
    kind = name = shape_layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if kind is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
                    kind, name = words[0], words[1] if len(words) > 1 else words[0]
                    if kind == "LAYER":
                        layers[name] = {}
                    elif kind == "VIA":
                        vias[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
            elif kind == "LAYER" and words[0] in ("DIRECTION", "WIDTH", "SPACING"):
                layers[name].setdefault(words[0].lower(), words[1] if words[0] == "DIRECTION" else float(words[1]))
            elif kind == "VIA" and words[0] == "LAYER":
                shape_layer = words[1]
            elif kind == "VIA" and words[0] == "RECT":
                vias[name].append((shape_layer, [float(value) for value in words[1:5]]))
    for layer in LAYERS:
        if not {"direction", "width", "spacing"} <= set(layers.get(layer, {})):
            raise Failure(f"{path}: no direction, width or spacing for {layer}")
    return layers, vias


def read_cells(paths):
    """Size and M1 shapes (pins and obstructions) of each standard cell, in um."""
    cells = {}
    for path in paths:
        macro = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "m1": []}
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "LAYER":
                    layer = words[1]
                elif macro and words[0] == "RECT" and layer == "M1":
                    cells[macro]["m1"].append([float(value) for value in words[1:5]])
                elif macro and words[0] == "POLYGON":
                    raise Failure(f"{path}: {macro} has a polygon, which is not read")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not cells:
        raise Failure("no cells in the LEF files")
    return cells


def read_table(path, columns):
    rows = []
    with open(path) as stream:
        header = None
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if not set(columns) <= set(header):
                    raise Failure(f"{path}: columns {', '.join(columns)} expected")
                continue
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_header(path):
    """Units, tracks and the gcell grid of a DEF file."""
    units, tracks, grid = None, defaultdict(list), {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks[(layer, axis)].extend(start + index * step for index in range(count))
            elif words[0] == "GCELLGRID":
                grid[words[1]] = (int(words[2]), int(words[6]))
            elif words[0] == "COMPONENTS":
                break
    if units is None or not tracks:
        raise Failure(f"{path}: no units or tracks before COMPONENTS")
    return units, {key: sorted(set(values)) for key, values in tracks.items()}, grid


def optional(path, section):
    """The statements of a DEF section that the file may leave out."""
    try:
        yield from statements(path, section)
    except ValueError as error:
        if not str(error).endswith(f"has no {section} section"):
            raise


def read_def_vias(path, layers):
    """Metal shapes of the DEF's own vias, from their rectangles or their via rule."""
    vias = {}
    for text in optional(path, "VIAS"):
        name = text.split()[1]
        shapes = [(layer, [float(value) for value in f"{low} {high}".split()]) for layer, low, high in
                  re.findall(r"\+ RECT (\S+) \( (-?\d+ -?\d+) \) \( (-?\d+ -?\d+) \)", text)]
        if "+ VIARULE" in text:
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
                raise Failure(f"unparsed via {name}: {text[:160]}")
            cut = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
            gap = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
            bottom, _, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
            enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * cut[0] + (columns - 1) * gap[0]
            height = rows * cut[1] + (rows - 1) * gap[1]
            for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                shapes.append((layer, [-width / 2 - ex, -height / 2 - ey, width / 2 + ex, height / 2 + ey]))
        vias[name] = [(layer, rect) for layer, rect in shapes if layer in layers]
        if not vias[name]:
            raise Failure(f"unparsed via {name}: {text[:160]}")
    return vias


def read_rules(path):
    """Width and spacing of each non-default rule by layer, in DEF units."""
    rules = {}
    for text in optional(path, "NONDEFAULTRULES"):
        name = text.split()[1]
        rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                       re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)}
    return rules


def route_shapes(text, special, widths, vias):
    """Rectangles (layer, x0, y0, x1, y1) of a net's routing, in DEF units."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    index = 0
    layer = width = point = None
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+" or token == "NEW":
            routing = True
            layer = tokens[index + 1]
            index += 2
            if special:
                width = int(tokens[index])
                index += 1
            else:
                width = widths.get(layer)
            point = None
            continue
        if not routing:
            index += 1
            continue
        if token == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        elif token == "+":
            routing = False
            index += 1
        elif token == ";":
            break
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "MASK", "STYLE"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width / 2)
            if point is not None and width:
                half = width / 2
                x0, x1 = sorted((point[0], x))
                y0, y1 = sorted((point[1], y))
                if y0 == y1:
                    shapes.append((layer, x0 - extension, y0 - half, x1 + extension, y1 + half))
                elif x0 == x1:
                    shapes.append((layer, x0 - half, y0 - extension, x1 + half, y1 + extension))
                else:
                    raise Failure(f"diagonal wire in {text[:80]}")
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            a, b, c, d = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, point[0] + a, point[1] + b, point[0] + c, point[1] + d))
            index += 7
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            point = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = end + 1
        elif token in vias:
            others = set()
            for via_layer, rect in vias[token]:
                shapes.append((via_layer, point[0] + rect[0], point[1] + rect[1], point[0] + rect[2],
                               point[1] + rect[3]))
                if via_layer != layer:
                    others.add(via_layer)
            if len(others) == 1:
                layer = others.pop()
                if not special:
                    width = widths.get(layer)
            index += 1
        else:
            raise Failure(f"unparsed routing token {token!r} in {text[:80]}")
    return shapes


def cell_shapes(text, cells, dbu):
    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        return []
    name, master, x, y, orient = match.groups()
    if master not in cells:
        return []
    x, y = int(x), int(y)
    width, height = (value * dbu for value in cells[master]["size"])
    shapes = []
    for a, b, c, d in cells[master]["m1"]:
        a, b, c, d = a * dbu, b * dbu, c * dbu, d * dbu
        if orient == "N":
            rect = (a, b, c, d)
        elif orient == "FS":
            rect = (a, height - d, c, height - b)
        elif orient == "S":
            rect = (width - c, height - d, width - a, height - b)
        elif orient == "FN":
            rect = (width - c, b, width - a, d)
        else:
            raise Failure(f"cell {name} is placed {orient}")
        shapes.append(("M1", x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    return shapes


class Window:
    def __init__(self, name, box, note, layers, tracks, dbu):
        self.name, self.note = name, note
        self.box = [value * dbu for value in box]
        self.tracks, self.along, self.blocked = {}, {}, {}
        for layer in LAYERS:
            vertical = layers[layer]["direction"] == "VERTICAL"
            axis = "X" if vertical else "Y"
            if (layer, axis) not in tracks:
                raise Failure(f"no {axis} tracks for {layer}")
            low, high = (self.box[0], self.box[2]) if vertical else (self.box[1], self.box[3])
            self.tracks[layer] = [value for value in tracks[(layer, axis)] if low <= value <= high]
            self.along[layer] = (self.box[1], self.box[3]) if vertical else (self.box[0], self.box[2])
            self.blocked[layer] = {kind: defaultdict(list) for kind in KINDS}

    def add(self, kind, shape, layers, spacing):
        layer, x0, y0, x1, y1 = shape
        if layer not in self.tracks:
            return
        vertical = layers[layer]["direction"] == "VERTICAL"
        reach = spacing + layers[layer]["width"] / 2
        low, high = (x0, x1) if vertical else (y0, y1)
        start, end = (y0, y1) if vertical else (x0, x1)
        start, end = max(start - spacing, self.along[layer][0]), min(end + spacing, self.along[layer][1])
        if end <= start:
            return
        tracks = self.tracks[layer]
        first = bisect.bisect_right(tracks, low - reach)
        last = bisect.bisect_left(tracks, high + reach)
        for index in range(first, last):
            self.blocked[layer][kind][index].append((start, end))

    def shares(self, layer):
        length = (self.along[layer][1] - self.along[layer][0]) * len(self.tracks[layer])
        result = {}
        union = defaultdict(list)
        for kind in KINDS:
            covered = 0.0
            for index, spans in self.blocked[layer][kind].items():
                covered += merged_length(spans)
                union[index].extend(spans)
            result[kind] = covered / length if length else 0.0
        result["used"] = sum(merged_length(spans) for spans in union.values()) / length if length else 0.0
        return result, length


def merged_length(spans):
    total, end = 0.0, None
    for a, b in sorted(spans):
        if end is None or a > end:
            total += b - a
            end = b
        elif b > end:
            total += b - end
            end = b
    return total


def overlaps(shape, box, margin):
    return shape[1] < box[2] + margin and shape[3] > box[0] - margin and shape[2] < box[3] + margin \
        and shape[4] > box[1] - margin


def read_guides(path, windows, layers, grid):
    """Guide length of each window and layer: one track for each net in each gcell that its guides cover."""
    demand = {(window.name, layer): 0.0 for window in windows for layer in LAYERS}
    (x_origin, x_step), (y_origin, y_step) = grid["X"], grid["Y"]
    covered = defaultdict(dict)
    nets = 0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                for key, cells in covered.items():
                    demand[key] += sum(cells.values())
                covered = defaultdict(dict)
                nets += 1
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                layer = words[4]
                if layer not in LAYERS:
                    continue
                vertical = layers[layer]["direction"] == "VERTICAL"
                for window in windows:
                    a, b, c, d = window.box
                    if x1 <= a or x0 >= c or y1 <= b or y0 >= d:
                        continue
                    columns = range(int((max(x0, a) - x_origin) // x_step), int((min(x1, c) - 1 - x_origin) // x_step) + 1)
                    rows = range(int((max(y0, b) - y_origin) // y_step), int((min(y1, d) - 1 - y_origin) // y_step) + 1)
                    for i in columns:
                        for j in rows:
                            gx0, gy0 = x_origin + i * x_step, y_origin + j * y_step
                            span = (min(gy0 + y_step, d) - max(gy0, b)) if vertical else \
                                (min(gx0 + x_step, c) - max(gx0, a))
                            covered[(window.name, layer)][(i, j)] = span
            elif words and words[0] not in "()":
                raise Failure(f"{path}: unparsed line {line.strip()[:80]}")
    for key, cells in covered.items():
        demand[key] += sum(cells.values())
    if nets == 0:
        raise Failure(f"{path}: no nets")
    return demand, nets


def read_congestion(path):
    boxes = []
    with open(path) as stream:
        comment = ""
        for line in stream:
            if "comment:" in line:
                comment = line.split("comment:", 1)[1].strip()
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append(([float(value) for value in match.groups()], comment))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Share of routing tracks used in windows of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--windows", required=True, help="windows.tsv of scripts/zero_point_base.tcl")
    parser.add_argument("--macros", required=True, help="macros.tsv of scripts/zero_point_base.tcl")
    parser.add_argument("--guide", help="route guides of the global router")
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layers, lef_vias = read_tech(args.tech_lef)
    cells = read_cells(args.cell_lef)
    dbu, tracks, grid = read_header(args.def_file)
    if args.guide and set(grid) != {"X", "Y"}:
        raise Failure(f"{args.def_file}: no gcell grid for the route guides")
    windows = [Window(row["window"], [float(row[key]) for key in ("x0", "y0", "x1", "y1")], row["note"], layers,
                      tracks, dbu) for row in read_table(args.windows, ("window", "x0", "y0", "x1", "y1", "note"))]
    say(f"{len(windows)} windows: {', '.join(window.name for window in windows)}")
    widths = {layer: layers[layer]["width"] * dbu for layer in LAYERS}
    spacings = {layer: layers[layer]["spacing"] * dbu for layer in LAYERS}
    for layer in LAYERS:
        layers[layer]["width"] *= dbu
    vias = {name: [(layer, [value * dbu for value in rect]) for layer, rect in shapes]
            for name, shapes in lef_vias.items()}
    vias.update(read_def_vias(args.def_file, layers))
    rules = read_rules(args.def_file)
    margin = 2 * max(spacings.values()) + max(widths.values())

    def take(kind, shapes, spacing):
        for shape in shapes:
            if shape[0] not in spacing:
                continue
            for window in windows:
                if overlaps(shape, window.box, margin):
                    window.add(kind, shape, layers, spacing[shape[0]])

    macros = read_table(args.macros, ("layer", "obs_x0", "obs_y0", "obs_x1", "obs_y1"))
    take("macro", [(row["layer"], *(float(row[key]) * dbu for key in ("obs_x0", "obs_y0", "obs_x1", "obs_y1")))
                   for row in macros], spacings)
    say(f"{len(macros)} macro obstructions")

    count = 0
    for text in statements(args.def_file, "COMPONENTS"):
        take("cells", cell_shapes(text, cells, dbu), spacings)
        count += 1
    say(f"{count} components read for their M1 shapes")

    count = 0
    for text in statements(args.def_file, "SPECIALNETS"):
        take("power", route_shapes(text, True, widths, vias), spacings)
        count += 1
    say(f"{count} special nets")

    count = routed = 0
    for text in statements(args.def_file, "NETS"):
        count += 1
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        net_widths, net_spacings = widths, spacings
        if rule:
            if rule.group(1) not in rules:
                raise Failure(f"no rule {rule.group(1)} in the DEF")
            net_widths = {layer: rules[rule.group(1)][layer][0] for layer in LAYERS}
            net_spacings = {layer: rules[rule.group(1)][layer][1] for layer in LAYERS}
        shapes = route_shapes(text, False, net_widths, vias)
        if shapes:
            routed += 1
        take("signal", shapes, net_spacings)
    say(f"{count} nets, {routed} routed")
    if routed == 0:
        raise Failure(f"{args.def_file}: no routed net")

    demand, nets = (read_guides(args.guide, windows, layers, grid) if args.guide else ({}, 0))
    if args.guide:
        say(f"{nets} nets in the route guides")
    congestion = read_congestion(args.congestion) if args.congestion else []

    with open(args.output, "w") as out:
        out.write(f"# Routing use by window and layer in {args.def_file} (scripts/zero_point_routing.py)\n")
        out.write("# shares of the track length in the window: a track is used over a shape's length, widened by the\n"
                  "# layer's spacing, if a wire of least width on it would come within that spacing of the shape\n")
        if args.guide:
            out.write(f"# guide: {args.guide}, one track for each net in each gcell that its guides cover\n")
        out.write("\t".join(["window", "layer", "direction", "tracks", "track_um", *KINDS, "used", "guide"]) + "\n")
        for window in windows:
            say(f"window {window.name} ({window.note}):")
            say("    layer dir tracks  signal  power  cells  macro   used  guide")
            for layer in LAYERS:
                shares, length = window.shares(layer)
                guide = demand.get((window.name, layer), 0.0) / length if args.guide and length else None
                out.write("\t".join([window.name, layer, layers[layer]["direction"][0], str(len(window.tracks[layer])),
                                     f"{length / dbu:.0f}", *(f"{shares[kind]:.3f}" for kind in KINDS),
                                     f"{shares['used']:.3f}", "" if guide is None else f"{guide:.3f}"]) + "\n")
                say(f"    {layer:5} {layers[layer]['direction'][0]:3} {len(window.tracks[layer]):6} "
                    + " ".join(f"{100 * shares[kind]:5.1f}%" for kind in KINDS)
                    + f" {100 * shares['used']:5.1f}%" + ("" if guide is None else f" {100 * guide:5.1f}%"))
        for box, comment in congestion:
            inside = [window.name for window in windows
                      if box[0] * dbu < window.box[2] and box[2] * dbu > window.box[0]
                      and box[1] * dbu < window.box[3] and box[3] * dbu > window.box[1]]
            line = f"overflow at ({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f}) um, {comment}, " \
                f"in {', '.join(inside) if inside else 'no window'}"
            out.write(f"# {line}\n")
            say(line)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL zero_point_routing: {error}", flush=True)
        sys.exit(1)
