#!/usr/bin/env python3
# Mask list of a metal-only ECO

import argparse
import re
import sys
import time
from collections import defaultdict

import klayout.db as db

# The kit has no layer named M0: LIG and LISD are its local interconnect under M1,
# and V0 joins them to M1 inside the cells. The router starts at M2 and the rails
# at M1, so V0, LIG and LISD are base layers like the rest of the front end.
METAL = re.compile(r"^M[1-9]$")
VIA = re.compile(r"^V[1-8]$")
TEXT_PURPOSES = {"label", "LABEL"}
TEXT_LAYERS = {"TEXT"}
SHOWN = 5

failures = []


def say(message):
    print(f"mask_list: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    failures.append(message)


def read_platform_map(path):
    """Names of the platform's layer map, from the layer_map() entry of its technology file."""
    names = {}
    with open(path) as stream:
        for entries in re.findall(r"layer_map\(([^)]*)\)", stream.read()):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", entries):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"no layer_map entries in {path}")
    return names


def read_kit_map(path):
    """Name and purpose of every layer in the kit's layer map."""
    layers = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            if words[2].isdigit() and words[3].isdigit():
                layers.setdefault((int(words[2]), int(words[3])), (words[0], words[1]))
    if not layers:
        raise ValueError(f"no layers in {path}")
    return layers


class Layers:
    """Name and class (metal, via, text or base) of each GDS layer."""

    def __init__(self, platform, kit):
        self.platform, self.kit = platform, kit

    def name(self, key):
        if key in self.platform:
            return self.platform[key]
        if key in self.kit:
            name, purpose = self.kit[key]
            return name if purpose == "drawing" else f"{name}.{purpose.upper()}"
        return f"{key[0]}/{key[1]}"

    def kind(self, key):
        stems = set()
        if key in self.platform:
            stem, _, purpose = self.platform[key].partition(".")
            if purpose in TEXT_PURPOSES:
                return "text"
            stems.add(stem)
        if key in self.kit:
            stem, purpose = self.kit[key]
            if purpose in TEXT_PURPOSES or stem in TEXT_LAYERS:
                return "text"
            stems.add(stem)
        if stems and all(METAL.match(stem) for stem in stems):
            return "metal"
        if stems and all(VIA.match(stem) for stem in stems):
            return "via"
        return "base"


def key_of(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def via_cells(layout, layers):
    """Cells that the DEF reader made of vias, each with its area by layer, if they draw on metal and via layers alone."""
    vias = {}
    for cell in layout.each_cell():
        if not cell.name.startswith("VIA_") or cell.child_cells():
            continue
        areas = {}
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                areas[key_of(layout, index)] = db.Region(cell.shapes(index)).area()
        if areas and all(layers.kind(key) in ("metal", "via") for key in areas):
            vias[cell.name] = areas
    return vias


class Change:
    def __init__(self):
        self.shapes = [0, 0]
        self.vias = [0, 0]
        self.area = [0, 0]
        self.box = db.Box()

    def add(self, side, area, box, via=False):
        (self.vias if via else self.shapes)[side] += 1
        self.area[side] += area
        self.box += box


def compare(base, eco, layers):
    """Differences by layer of the top cells' own shapes and vias, and every other difference of the hierarchy."""
    top_name = base.top_cell().name
    vias = {0: via_cells(base, layers), 1: via_cells(eco, layers)}
    top_layers = defaultdict(Change)
    instances = {0: [], 1: []}
    cell_shapes = defaultdict(lambda: [0, 0])
    cells_alone = {0: [], 1: []}
    texts = defaultdict(lambda: [0, 0])
    where = {"cell": None, "layer": None}
    layouts = (base, eco)

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shape(side):
        def record(polygon, _):
            if where["cell"] == top_name:
                top_layers[where["layer"]].add(side, polygon.area(), polygon.bbox())
            else:
                cell_shapes[(where["cell"], where["layer"])][side] += 1
        return record

    def text(side):
        def record(item, _):
            texts[(where["cell"], where["layer"])][side] += 1
        return record

    def instance(side):
        def record(array, _):
            name = layouts[side].cell(array.cell_index).name
            if where["cell"] == top_name and name in vias[side]:
                cell = layouts[side].cell(array.cell_index)
                for index in layouts[side].layer_indexes():
                    if not cell.shapes(index).is_empty():
                        box = cell.bbox(index).transformed(array.trans)
                        top_layers[key_of(layouts[side], index)].add(side, vias[side][name][key_of(layouts[side], index)],
                                                                    box, via=True)
            else:
                instances[side].append((where["cell"], name, array.cplx_trans if array.is_complex() else array.trans))
        return record

    def alone(side):
        def record(cell):
            cells_alone[side].append(cell.name)
        return record

    dbus = []
    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    diff.on_polygon_in_a_only(shape(0))
    diff.on_polygon_in_b_only(shape(1))
    diff.on_text_in_a_only(text(0))
    diff.on_text_in_b_only(text(1))
    diff.on_instance_in_a_only(instance(0))
    diff.on_instance_in_b_only(instance(1))
    diff.on_cell_in_a_only(alone(0))
    diff.on_cell_in_b_only(alone(1))
    diff.on_dbu_differs(lambda a, b: dbus.append((a, b)))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
    same = diff.compare(base.top_cell(), eco.top_cell(), flags)
    return same, top_layers, instances, cell_shapes, cells_alone, texts, vias, dbus


def pair_instances(instances, dbu):
    """Removed and added instances as master changes, moves, and the rest."""
    removed, added = list(instances[0]), list(instances[1])
    lines = []
    counts = defaultdict(int)
    for what, key in (("with another master", lambda item: (item[0], str(item[2]))),
                      ("moved", lambda item: (item[0], item[1]))):
        waiting = defaultdict(list)
        for item in added:
            waiting[key(item)].append(item)
        unmatched = []
        for old in removed:
            if not waiting[key(old)]:
                unmatched.append(old)
                continue
            new = waiting[key(old)].pop(0)
            counts[what] += 1
            if what == "moved":
                lines.append(f"{old[1]} moved from {place(old[2], dbu)} to {place(new[2], dbu)}")
            else:
                lines.append(f"{old[1]} at {place(old[2], dbu)} replaced by {new[1]}")
        removed = unmatched
        added = [item for items in waiting.values() for item in items]
    for rest, verb in ((removed, "removed"), (added, "added")):
        for parent, name, trans in rest:
            counts[verb] += 1
            lines.append(f"{name} {verb} at {place(trans, dbu)} in {parent}")
    return counts, lines


def place(trans, dbu):
    return f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) um {str(trans).split()[0]}"


def main():
    parser = argparse.ArgumentParser(description="List the masks that an ECO's GDS changes against its base")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--platform-map", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--kit-map", required=True, help="the kit's layer map")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    report = [f"Mask list of {args.eco} against {args.base}", ""]

    # Read the layer maps and both layouts
    try:
        layers = Layers(read_platform_map(args.platform_map), read_kit_map(args.kit_map))
        layouts, seconds = [], []
        for path in (args.base, args.eco):
            start = time.time()
            layout = db.Layout()
            say(f"reading {path}")
            layout.read(path)
            seconds.append(time.time() - start)
            tops = layout.top_cells()
            if len(tops) != 1:
                raise ValueError(f"{path} has {len(tops)} top cells")
            say(f"{path}: {layout.top_cell().name}, {layout.cells()} cells, read in {seconds[-1]:.1f} s")
            layouts.append(layout)
    except (OSError, RuntimeError, ValueError) as error:
        say(f"FAIL: could not compare: {error}")
        print("FAIL: mask list not made")
        with open(args.output, "w") as stream:
            stream.write("\n".join(report + [f"FAIL: could not compare: {error}", ""]))
        sys.exit(2)
    base, eco = layouts

    # Compare
    start = time.time()
    same, top_layers, instances, cell_shapes, cells_alone, texts, vias, dbus = compare(base, eco, layers)
    seconds.append(time.time() - start)
    say(f"compared in {seconds[-1]:.1f} s, {'no' if same else 'some'} differences")
    if base.top_cell().name != eco.top_cell().name:
        fail(f"the top cell is {eco.top_cell().name}, not {base.top_cell().name}")
    if dbus:
        fail(f"the database unit is {dbus[0][1]} um, not {dbus[0][0]} um")
    dbu = base.dbu

    # Layers of the top cell
    rows = []
    for key in sorted(top_layers, key=lambda key: (layers.kind(key) == "base", key)):
        change = top_layers[key]
        kind = layers.kind(key)
        box = change.box
        rows.append((layers.name(key), f"{key[0]}/{key[1]}", kind, change.shapes[1], change.shapes[0],
                     change.vias[1], change.vias[0], f"{change.area[1] * dbu * dbu:.4f}", f"{change.area[0] * dbu * dbu:.4f}",
                     f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"))
    base_rows = [row for row in rows if row[2] == "base"]
    if base_rows:
        fail(f"{len(base_rows)} base layers changed: {', '.join(row[0] for row in base_rows)}")

    # Cell instances and cells
    counts, lines = pair_instances(instances, dbu)
    if counts:
        fail("cell instances changed: " + ", ".join(f"{count} {what}" for what, count in sorted(counts.items())))
    for line in lines[:SHOWN]:
        say(f"  {line}")
    for side, label in ((0, "base"), (1, "ECO")):
        others = [name for name in cells_alone[side] if name not in vias[side]]
        if others:
            fail(f"{len(others)} cells only in the {label}, such as {others[0]}")
    changed_cells, changed_vias = defaultdict(list), set()
    for (cell, key), (removed, added) in cell_shapes.items():
        if cell in vias[0] and cell in vias[1] and layers.kind(key) in ("metal", "via"):
            changed_vias.add(cell)
        else:
            changed_cells[cell].append(f"{layers.name(key)} +{added} -{removed}")
    if changed_cells:
        name = sorted(changed_cells)[0]
        fail(f"{len(changed_cells)} cell definitions changed, such as {name} ({', '.join(changed_cells[name])})")
    new_vias = sorted(name for name in cells_alone[1] if name in vias[1])

    # Write the report
    masks = [row[0] for row in rows if row[2] in ("metal", "via")]
    header = ("layer", "gds", "class", "shapes +", "shapes -", "vias +", "vias -", "um2 +", "um2 -", "changes within (um)")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    report.append(f"Read: base {seconds[0]:.1f} s, ECO {seconds[1]:.1f} s; compared in {seconds[2]:.1f} s")
    report.append(f"Top cell {base.top_cell().name}: {base.top_cell().child_instances()} instances in the base, "
                  f"{eco.top_cell().child_instances()} in the ECO")
    report.append("Base layers are all but M1 to M9, V1 to V8 and the label and text layers. V0, LIG and LISD "
                  "count as base layers.")
    report.append("")
    if rows:
        report.append("Layers of the top cell that differ, counting the top cell's own shapes and its via instances:")
        report.append("")
        for row in [header] + rows:
            report.append("  ".join(str(value).rjust(width) if 3 <= column <= 8 else str(value).ljust(width)
                                    for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    else:
        report.append("No layer of the top cell differs.")
    report.append("")
    report.append(f"Masks changed: {', '.join(masks) if masks else 'none'}")
    if new_vias:
        report.append(f"Via cells only in the ECO: {', '.join(new_vias)}")
    if changed_vias:
        report.append(f"Via cells drawn otherwise in the ECO: {', '.join(sorted(changed_vias))}")
    label_layers = sorted({key for (_, key), counts in texts.items() if any(counts)})
    if label_layers:
        report.append(f"Texts added: {sum(added for _, added in texts.values())}, removed: "
                      f"{sum(removed for removed, _ in texts.values())}, on {', '.join(layers.name(key) for key in label_layers)}")
    report.append(f"Cell instances added, removed, moved or given another master: {len(lines)}")
    report.extend(f"  {line}" for line in lines)
    report.append("")
    if failures:
        report.extend(f"FAIL: {message}" for message in failures)
        verdict = f"FAIL: mask list, {len(failures)} finding(s)"
    else:
        verdict = (f"PASS: mask list, {len(masks)} metal and via layers changed ({', '.join(masks) if masks else 'none'}), "
                   f"no base layer and no cell instance")
    report.append(verdict)
    with open(args.output, "w") as stream:
        stream.write("\n".join(report) + "\n")
    for row in rows:
        say(f"{row[0]} ({row[1]}, {row[2]}): {row[3]} shapes and {row[5]} vias added, {row[4]} shapes and {row[6]} vias "
            f"removed")
    say(f"wrote {args.output}")
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
