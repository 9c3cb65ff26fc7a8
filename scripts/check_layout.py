#!/usr/bin/env python3
"""Holds a layout and the flow's settings to the outline, floorplan, scan and clock gate targets.

usage: check_layout.py --def PLACED.def --floorplan FLOORPLAN.def --chains CHAINS.tsv
                       --settings flow/config.mk --lef FILE [--lef FILE ...]
"""

import argparse
import re
import sys
from collections import defaultdict

# Die fixed at RTL freeze; the core inside it is the settings' FROZEN_CORE
DIE = (257.634, 162.000)
ASPECT = (1.55, 1.65)
HALO = (1.08, 0.54)
LEAST_CHANNEL = 9.0
CHAINS = 8
CHAIN_CLOCKS = {**{index: "core_clk" for index in range(7)}, 7: "pclk"}
PORT_SIDES = [
    (r"m_axi_", "N", None),
    (r"m_axis_", "E", None),
    (r"pt_out_", "E", "north"),
    (r"pt_in_", "W", "north"),
    (r"(apb_|irq$)", "S", None),
    (r"(scan_|core_clk$|pclk$|core_rst_n$|presetn$)", "S", None),
]
# The floorplan sizes the core from utilization and aspect only when FROZEN_CORE is
# empty, so both stay at the requirement's values.
SETTINGS = {
    "FLOOR_UTILIZATION": "0.54",
    "FLOOR_ASPECT": "1.6",
    "SCAN_CHAINS": "8",
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M1", "M2", "M4", "M5", "M8", "M9"}

failures = []


def check(condition, message):
    if condition:
        print(f"  ok: {message}")
    else:
        print(f"  FAIL: {message}")
        failures.append(message)


def read_lef(paths):
    sizes, outputs, sites = {}, defaultdict(set), {}
    for path in paths:
        macro = pin = site = None
        direction = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and not macro and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, direction = words[1], None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if direction == "OUTPUT":
                            outputs[macro].add(pin)
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    if not sizes:
        sys.exit("check_layout.py: no cell sizes in the LEF files")
    return sizes, outputs, sites


def statements(path, section):
    """Yield the statements of one DEF section, each as one string."""
    inside, text = False, []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            text.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(text)
                text = []
    if not inside:
        raise ValueError(f"{path} has no {section} section")


def read_def(path, sizes):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                break
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    for text in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            words = text.split()
            if len(words) >= 3 and words[0] == "-" and not re.search(r"\+ (PLACED|FIXED|FIRM|COVER)", text):
                design["components"][words[1]] = (words[2], None, None, "UNPLACED", None)
                continue
            raise ValueError(f"unparsed component: {text[:120]}")
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = (master, float(x) / dbu, float(y) / dbu, status, orient)
    for text in statements(path, "PINS"):
        name = text.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        design["pins"][name] = (
            (float(place.group(1)) / dbu, float(place.group(2)) / dbu) if place else None,
            layer.group(1) if layer else None,
        )
    for text in statements(path, "NETS"):
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    for text in statements(path, "SPECIALNETS"):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+)", text):
            if width != "0" and shape != "DRCFILL":
                design["special_layers"].add(layer)
    core = None
    with open(path) as stream:
        rows = [line.split() for line in stream if line.startswith("ROW ")]
    if rows:
        xs = [float(row[3]) / dbu for row in rows]
        ys = [float(row[4]) / dbu for row in rows]
        ends = [float(row[3]) / dbu + int(row[7]) * float(row[11]) / dbu for row in rows]
        design["rows"] = (min(xs), min(ys), max(ends), max(ys))
        design["row_list"] = [(row[2], float(row[3]) / dbu, float(row[4]) / dbu, float(row[11]) / dbu) for row in rows]
    return design


def box(component, sizes):
    master, x, y, status, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design, macros, sizes):
    """The core spans the rows and the SRAMs that stand on its edges."""
    left, bottom, right, top = design["rows"]
    top += 0.27
    for component in macros.values():
        x0, y0, x1, y1 = box(component, sizes)
        left, bottom, right, top = min(left, x0), min(bottom, y0), max(right, x1), max(top, y1)
    return left, bottom, right, top


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


def check_outline(design, sizes, sites, frozen_core):
    """Hold the die and core to the outline frozen at RTL freeze."""
    x0, y0, x1, y1 = design["die"]
    die_width, die_height = x1 - x0, y1 - y0
    check(abs(x0) < 5e-4 and abs(y0) < 5e-4 and abs(die_width - DIE[0]) < 5e-4 and abs(die_height - DIE[1]) < 5e-4,
          f"die {die_width:.3f} x {die_height:.3f} um at ({x0:.3f}, {y0:.3f}) (frozen {DIE[0]:.3f} x {DIE[1]:.3f} at the origin)")

    # Core from the rows and the SRAMs on its edges, centred in the die
    macros = {n: c for n, c in design["components"].items() if c[0].startswith("fakeram")}
    left, bottom, right, top = core_box(design, macros, sizes)
    width, height = right - left, top - bottom
    margins = (left - x0, bottom - y0, x1 - right, y1 - top)
    centred = max(margins) - min(margins) < 5e-4
    if frozen_core:
        frozen = f"FROZEN_CORE {frozen_core[0]:.3f} x {frozen_core[1]:.3f}"
        same = abs(width - frozen_core[0]) < 5e-4 and abs(height - frozen_core[1]) < 5e-4
    else:
        frozen, same = "FROZEN_CORE is not a width and height", False
    check(same and centred, f"core {width:.3f} x {height:.3f} um at ({left:.3f}, {bottom:.3f}), "
          f"margins {min(margins):.3f} to {max(margins):.3f} um ({frozen}, centred)")

    # Rows on the site grid from the core's corner, in pairs
    names = {row[0] for row in design["row_list"]}
    if len(names) != 1 or names - set(sites):
        check(False, f"rows on one site of the LEF files ({' '.join(sorted(names))})")
        return
    site_width, site_height = sites[names.pop()]
    off_grid = sum(1 for _, x, y, step in design["row_list"]
                   if not (on_grid(x - left, site_width) and on_grid(y - bottom, site_height) and abs(step - site_width) < 5e-4))
    pairs = height / (2 * site_height)
    check(off_grid == 0 and on_grid(width, site_width) and on_grid(pairs, 1),
          f"rows on the {site_width:.3f} x {site_height:.3f} um site grid from the core's corner, "
          f"{width / site_width:.0f} sites by {pairs:g} row pairs ({off_grid} rows off it)")
    return width, height


def check_floorplan(floorplan, sizes, sites, frozen_core):
    print("floorplan")
    core = check_outline(floorplan, sizes, sites, frozen_core)
    if core is None:
        return
    width, height = core
    area = 0.0
    for name, component in floorplan["components"].items():
        master = component[0]
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        if re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master):
            master = re.sub(r"^DFFHQNx", "SDFHx", master)
        area += sizes[master][0] * sizes[master][1]
    print(f"  starting utilization {100 * area / (width * height):.1f}% ({area:,.0f} um2 of cells and macros "
          f"in {width * height:,.0f} um2 of core)")
    check(ASPECT[0] <= width / height <= ASPECT[1], f"aspect {width / height:.2f} (1.6, long side east-west)")


def check_macros(design, sizes):
    print("macros")
    macros = {n: c for n, c in design["components"].items() if c[0].startswith("fakeram")}
    left, bottom, right, top = core_box(design, macros, sizes)
    banks = sorted((c[1], n, c) for n, c in macros.items() if c[0] == "fakeram_256x64")
    buffers = [c for c in macros.values() if c[0] == "fakeram_256x128"]
    stores = [c for c in macros.values() if c[0] == "fakeram7_64x256"]
    check(len(banks) == 8 and len(buffers) == 1 and len(stores) == 1, f"{len(banks)} banks, {len(buffers)} output buffer, {len(stores)} box store")
    check(all(c[3] in ("FIXED", "FIRM") for c in macros.values()), "SRAMs fixed")
    if len(banks) == 8:
        check(len({round(c[2], 3) for _, _, c in banks}) == 1, "banks in one row")
        band = top - max(box(c, sizes)[3] for _, _, c in banks)
        check(band <= 15.0, f"bank row under the north edge, {band:.2f} um below it")
        orients = [c[4] for _, _, c in banks]
        check(orients == ["FN", "N"] * 4, f"banks in mirrored pairs MY R0 ({' '.join(orients)})")
        channels = [box(banks[2 * k + 1][2], sizes)[0] - box(banks[2 * k][2], sizes)[2] for k in range(4)]
        check(min(channels) >= LEAST_CHANNEL, f"pin channels {min(channels):.2f} to {max(channels):.2f} um")
    if buffers:
        x0, y0, x1, y1 = box(buffers[0], sizes)
        east_of_banks = all(x0 >= box(c, sizes)[2] for _, _, c in banks)
        check(buffers[0][4] == "N" and east_of_banks and right - x1 <= 0.15 * (right - left),
              f"output buffer R0 east of the banks, {right - x1:.2f} um from the east edge")
    if stores:
        x0, y0, x1, y1 = box(stores[0], sizes)
        check(y0 - bottom <= 1.0, "box store on the south edge")
    boxes = [box(c, sizes) for c in macros.values()]
    overlaps = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:]
                   if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3)
    check(overlaps == 0, f"SRAMs overlap nothing ({overlaps} overlaps)")
    inside = all(left - 1e-3 <= b[0] and b[2] <= right + 1e-3 and bottom - 1e-3 <= b[1] and b[3] <= top + 1e-3 for b in boxes)
    check(inside, "SRAMs inside the core")
    keep_out = 0
    for name, component in design["components"].items():
        if component[0].startswith("fakeram") or component[1] is None or component[0] not in sizes:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for b in boxes:
            if x0 < b[2] + HALO[0] - 1e-3 and b[0] - HALO[0] + 1e-3 < x1 and y0 < b[3] + HALO[1] - 1e-3 and b[1] - HALO[1] + 1e-3 < y1:
                keep_out += 1
                if keep_out <= 5:
                    print(f"    {name} ({component[0]}) inside an SRAM keep-out")
    check(keep_out == 0, f"no cell in the SRAM keep-outs of {HALO[0]} x {HALO[1]} um ({keep_out} inside)")


def check_pins(design):
    print("pins")
    x0, y0, x1, y1 = design["die"]
    wrong = []
    for name, (place, layer) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        rule = next(((side, part) for pattern, side, part in PORT_SIDES if re.match(pattern, name)), None)
        if rule is None:
            wrong.append(f"{name} has no side")
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        side = min((abs(y - y1), "N"), (abs(x - x1), "E"), (abs(y - y0), "S"), (abs(x - x0), "W"))[1]
        if side != rule[0] or (rule[1] == "north" and y < (y0 + y1) / 2 - 25.0):
            wrong.append(f"{name} on {side} at ({x:.1f}, {y:.1f})")
    for line in wrong[:10]:
        print(f"    {line}")
    check(not wrong, f"{len(design['pins']) - 2} pins on their edges ({len(wrong)} wrong)")
    layers = {layer for name, (_, layer) in design["pins"].items() if name not in ("VDD", "VSS")}
    check(layers <= {"M4", "M5", "M6", "M7"}, f"signal pins on M4 to M7 ({' '.join(sorted(layers))})")


def index_nets(design, outputs):
    """Driver of each net, and the net on each pin."""
    pin_net, driver = {}, {}
    for name, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
            master = design["components"].get(inst, (None,))[0]
            if inst == "PIN" or (master and pin in outputs.get(master, ())):
                driver[name] = (inst, pin)
    return pin_net, driver


def check_chains(design, outputs, chains_path):
    print("scan chains")
    chains = defaultdict(list)
    clocks = {}
    with open(chains_path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("chain\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"unparsed chain line: {line.strip()}")
            index, clock, position, inst = fields
            chains[int(index)].append(inst)
            clocks.setdefault(int(index), set()).add(clock)
    check(sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains ({CHAINS})")
    check(all(clocks[k] == {CHAIN_CLOCKS.get(k)} for k in chains), "chains 0 to 6 on core_clk, chain 7 on pclk, none mixed")
    lengths = [len(chains.get(k, [])) for k in range(CHAINS - 1)]
    check(min(lengths) > 0 and max(lengths) <= 1.02 * min(lengths),
          f"chains 0 to 6 within 2% of each other ({min(lengths)} to {max(lengths)} flops)")
    components = design["components"]
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    listed = [inst for order in chains.values() for inst in order]
    check(len(listed) == len(set(listed)) and set(listed) == scan_flops,
          f"every scan flop in one chain ({len(scan_flops)} flops, {len(listed)} listed)")

    pin_net, driver = index_nets(design, outputs)

    def source(inst, pin, cells=r"(BUF|INV|HB|CKINV)", depth=64):
        net = pin_net.get((inst, pin))
        for _ in range(depth):
            if net is None or net not in driver:
                return None
            cell, out = driver[net]
            if cell == "PIN":
                return ("PIN", net)
            master = components[cell][0]
            if not re.match(cells, master):
                return (cell, out)
            net = pin_net.get((cell, "A")) or pin_net.get((cell, "CLK"))
        return None

    def clock_of(inst):
        found = source(inst, "CLK", cells=r"(BUF|INV|HB|ICG|CKINV)")
        return found[1] if found and found[0] == "PIN" else None

    def plain(found):
        return tuple(part.replace("\\", "") for part in found) if found else None

    broken, mixed = 0, 0
    for index, order in sorted(chains.items()):
        expected = ("PIN", f"scan_in[{index}]")
        for inst in order:
            found = plain(source(inst, "SI"))
            if found != expected:
                broken += 1
                if broken <= 5:
                    print(f"    chain {index}: {inst} SI from {found}, expected {expected}")
            if clock_of(inst) != CHAIN_CLOCKS[index]:
                mixed += 1
            expected = (inst.replace("\\", ""), "QN")
        gate = f"scan_out_gate_{index}"
        if plain(source(gate, "A")) != expected:
            broken += 1
            print(f"    chain {index}: {gate} A from {source(gate, 'A')}")
        out_net = pin_net.get((gate, "Y"))
        # Follow the port buffer, if the gate drives nothing else
        loads = [(i, p) for i, p in design["nets"].get(out_net, []) if i != gate]
        if len(loads) == 1 and re.match(r"(BUF|HB)", components.get(loads[0][0], ("",))[0]):
            out_net = pin_net.get((loads[0][0], "Y"))
        ports = [p.replace("\\", "") for i, p in design["nets"].get(out_net, []) if i == "PIN"]
        gated = components.get(gate, ("",))[0].startswith("AND2") and plain(source(gate, "B")) == ("PIN", "scan_mode")
        if not gated or ports != [f"scan_out[{index}]"]:
            broken += 1
            print(f"    chain {index}: scan_out not gated by scan_mode ({components.get(gate, ('missing',))[0]}, {ports})")
        last = order[-1]
        first_stage = source(last, "D")
        if first_stage and first_stage[0] != "PIN" and components[first_stage[0]][0].startswith(("SDFH", "DFF")):
            if clock_of(first_stage[0]) != CHAIN_CLOCKS[index]:
                broken += 1
                print(f"    chain {index} ends on a synchronizer's first stage, {last}")
    check(broken == 0, f"chains stitched from scan_in through SI and QN to an AND with scan_mode ({broken} faults)")
    check(mixed == 0, f"every flop on its chain's clock ({mixed} on another)")
    unscanned = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c[0]) and not c[0].startswith("DFFASRHQN")]
    check(not unscanned, f"no flop without scan but the reset synchronizers ({len(unscanned)})")
    leaf_nets = {pin_net.get((n, "SE")) for n in scan_flops}
    roots = {plain(source(n, "SE")) for n in scan_flops}
    direct = sum(1 for n in scan_flops if plain(source(n, "SE", cells=r"$^")) == ("PIN", "scan_en"))
    check(roots == {("PIN", "scan_en")} and direct == 0 and len(leaf_nets) > 1,
          f"scan_en reaches every scan flop through a buffer tree ({len(leaf_nets)} leaf nets, {direct} flops on the port's net)")


def check_clock_gates(design, outputs):
    print("clock gates")
    components = design["components"]
    pin_net, driver = index_nets(design, outputs)

    # Trace each test enable back through buffers and inverters to its port
    def test_enable(gate):
        net, inversions = pin_net.get((gate, "SE")), 0
        for _ in range(64):
            if net not in driver:
                return None, inversions
            cell, pin = driver[net]
            if cell == "PIN":
                return pin.replace("\\", ""), inversions
            master = components[cell][0]
            if re.match(r"(INV|CKINV)", master):
                inversions += 1
            elif not re.match(r"(BUF|HB)", master):
                return f"{cell}/{pin}", inversions
            net = pin_net.get((cell, "A"))
        return None, inversions

    gates = sorted(n for n, c in components.items() if c[0].startswith("ICG"))
    port_net = pin_net.get(("PIN", "scan_en"))
    on_port, wrong = 0, 0
    for gate in gates:
        root, inversions = test_enable(gate)
        if root == "scan_en" and inversions % 2 == 0:
            if pin_net.get((gate, "SE")) == port_net:
                on_port += 1
            continue
        wrong += 1
        if wrong <= 5:
            print(f"    {gate} SE from {root}{', inverted' if inversions % 2 else ''}")
    check(len(gates) > 0 and wrong == 0, f"{len(gates)} clock gates, {len(gates) - wrong} with SE on scan_en "
          f"({on_port} on the port's net, the rest behind its buffers)")


def check_sram_gates(design, outputs):
    print("SRAM clock gates")
    components = design["components"]
    pin_net, driver = index_nets(design, outputs)

    # Follow a net back through buffers and inverters to the cell that drives it
    def source(net):
        for _ in range(64):
            if net not in driver:
                return None
            cell, pin = driver[net]
            if cell == "PIN" or not re.match(r"(BUF|INV|HB|CKINV)", components[cell][0]):
                return cell, pin
            net = pin_net.get((cell, "A"))
        return None

    macros = sorted(n for n, c in components.items() if c[0].startswith("fakeram"))
    wrong = 0
    for macro in macros:
        gate = re.sub(r"u_ram$", "u_ram_gate.u_icg", macro)
        net = pin_net.get((macro, "clk"))
        pins = design["nets"].get(net, [])
        own = (driver.get(net) == (gate, "GCLK") and components.get(gate, ("",))[0] == "ICGx5_ASAP7_75t_R"
               and len(pins) == 2)
        enabled = own and source(pin_net.get((gate, "ENA"))) == source(pin_net.get((macro, "ce_in")))
        if not (own and enabled):
            wrong += 1
            print(f"    {macro} clk on {net}, driven by {driver.get(net)}, {len(pins)} pins"
                  f"{'; enable not its ce_in' if own and not enabled else ''}")
    check(len(macros) == 10 and wrong == 0,
          f"{len(macros)} SRAM clock pins, each alone on its own x5 gate enabled by its ce_in ({wrong} not)")


def check_new_registers(design, outputs, changes_path):
    """Each register that a functional ECO adds is clocked from an ungated leaf of its clock."""
    print("registers of the ECO")
    components = design["components"]
    pin_net, driver = index_nets(design, outputs)
    registers = []
    with open(changes_path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "flop":
                clock = next(word.split("=", 1)[1] for word in words[3:] if word.startswith("CLK="))
                registers.append((words[1], clock))
    check(len(registers) > 0, f"{len(registers)} new registers in {changes_path}")
    for name, clock in registers:
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        instance = def_name if def_name in components else name
        net = pin_net.get((instance, "CLK"))
        path, root = [], None
        for _ in range(64):
            if net not in driver:
                break
            cell, pin = driver[net]
            if cell == "PIN":
                root = pin
                break
            master = components[cell][0]
            path.append(master)
            if not re.match(r"(BUF|CKBUF|INV|CKINV)", master):
                break
            net = pin_net.get((cell, "A"))
        gates = [master for master in path if master.startswith("ICG")]
        check(instance in components and root == clock and not gates,
              f"{name} clocked from {root} through {len(path)} cells, "
              f"{'no clock gate' if not gates else 'behind ' + ' '.join(gates)}")


def read_settings(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def check_settings(values, design):
    print("settings")
    for name, value in SETTINGS.items():
        check(values.get(name) == value, f"{name} = {values.get(name)} ({value})")
    check(design["wire_layers"] <= SIGNAL_LAYERS, f"signal wires on M1 to M7 ({' '.join(sorted(design['wire_layers'])) or 'none yet'})")
    check(design["special_layers"] <= SUPPLY_LAYERS and {"M8", "M9"} <= design["special_layers"],
          f"supply grid on {' '.join(sorted(design['special_layers']))} (rails, M5 straps, M8 and M9 mesh)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changes", help="change list of a functional ECO, whose new registers are checked")
    args = parser.parse_args()
    try:
        sizes, outputs, sites = read_lef(args.lef)
        settings = read_settings(args.settings)
        frozen_core = [float(value) for value in settings.get("FROZEN_CORE", "").split()]
        frozen_core = frozen_core if len(frozen_core) == 2 else None
        print(f"reading {args.floorplan}")
        floorplan = read_def(args.floorplan, sizes)
        check_floorplan(floorplan, sizes, sites, frozen_core)
        print(f"reading {args.placed}")
        design = read_def(args.placed, sizes)
        print("outline")
        check_outline(design, sizes, sites, frozen_core)
        check_macros(design, sizes)
        check_pins(design)
        check_chains(design, outputs, args.chains)
        check_clock_gates(design, outputs)
        check_sram_gates(design, outputs)
        if args.changes:
            check_new_registers(design, outputs, args.changes)
        check_settings(settings, design)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: could not check: {error!r}")
        sys.exit(2)
    if failures:
        print(f"FAIL: {len(failures)} of the layout checks")
        sys.exit(1)
    print("PASS: layout checks")


if __name__ == "__main__":
    main()
