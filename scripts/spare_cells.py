#!/usr/bin/env python3
# Spare cells of a layout

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import read_def  # noqa: E402

GROUP_REACH = 6.0
CHANNEL_BANK = "fakeram_256x64"
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
NOTHING = re.compile(r"$^")
SCAN_CHAIN_CLOCK = "core_clk"

failures = []


def say(message):
    print(f"spare_cells: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    failures.append(message)


def plain(name):
    return name.replace("\\", "")


def function_of(master):
    """The cell's function without its drive strength and threshold voltage."""
    return re.sub(r"x\d.*$", "", master)


def read_lef(paths):
    """Size and input and output pins of every cell."""
    sizes, inputs, outputs = {}, defaultdict(set), defaultdict(set)
    for path in paths:
        macro = pin = direction = use = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, direction, use = words[1], None, None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use in ("POWER", "GROUND"):
                            pass
                        elif direction == "INPUT":
                            inputs[macro].add(pin)
                        elif direction == "OUTPUT":
                            outputs[macro].add(pin)
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    if not sizes:
        raise ValueError("no cell sizes in the LEF files")
    return sizes, inputs, outputs


def read_plan(path):
    plan = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or line.startswith("group\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            group, where, x, y, instance, master = fields
            if not re.fullmatch(r"rows|channel [0-3]", where):
                raise ValueError(f"{path}:{number}: group {group} is neither in the rows nor in channel 0 to 3")
            plan.append((int(group), where, float(x), float(y), instance, master))
    if not plan:
        raise ValueError(f"no spares in {path}")
    return plan


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or line.startswith("chain\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            chains[plain(fields[3])] = (int(fields[0]), fields[1], int(fields[2]))
    return chains


def read_changes(path):
    """New nets, used spares and moved pins of an ECO's change list."""
    nets, used, moves = [], {}, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "net" and len(words) == 2:
                nets.append(words[1])
            elif words[0] == "spare" and len(words) >= 4:
                instance, master = words[1], words[2]
                if instance in used:
                    raise ValueError(f"{where}: {instance} is listed twice")
                pins = {}
                for word in words[3:]:
                    pin, _, net = word.partition("=")
                    if not pin or not net or pin in pins:
                        raise ValueError(f"{where}: unparsed pin {word!r} of {instance}")
                    pins[pin] = net
                used[instance] = (master, pins)
            elif words[0] == "move" and len(words) == 4:
                moves.append(tuple(words[1:]))
            else:
                raise ValueError(f"{where}: unparsed line {line.strip()[:80]!r}")
    if not used and not moves:
        raise ValueError(f"{path} names no spare and no move")
    return nets, used, moves


class Netlist:
    """Nets of the DEF by pin, and the driver of each net."""

    def __init__(self, design, outputs):
        self.components = {plain(name): value for name, value in design["components"].items()}
        self.pin_net, self.driver, self.pins = {}, {}, {}
        for net, pins in design["nets"].items():
            pins = [(plain(inst), pin) for inst, pin in pins]
            self.pins[net] = pins
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                master = self.components.get(inst, (None,))[0]
                if inst == "PIN" or (master and pin in outputs.get(master, ())):
                    self.driver[net] = (inst, pin)

    def source(self, inst, pin, through):
        """Follow a pin's net back through cells that match 'through'; give the first other driver and the inversions."""
        net, inversions = self.pin_net.get((inst, pin)), 0
        for _ in range(64):
            if net is None or net not in self.driver:
                return None, inversions
            cell, out = self.driver[net]
            if cell == "PIN":
                return ("PIN", plain(out)), inversions
            master = self.components[cell][0]
            if not through.match(master):
                return (cell, out), inversions
            inversions += bool(INVERTER.match(master))
            net = self.pin_net.get((cell, "A"))
        return None, inversions


def centre(component, sizes):
    master, x, y, _, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check_spares(plan, netlist, sizes, inputs, outputs, chains, channels, used=None):
    """Each planned spare is placed in its group, tied, unloaded, and each spare flop clocked and stitched.

    A used spare has the pins that the change list names on their nets instead, and only its other pins
    are held to the rules of an unused one.
    """
    components = netlist.components
    used = used or {}
    groups = defaultdict(list)
    for group, where, x, y, instance, master in plan:
        groups[group].append((where, x, y, instance, master))
    missing, moved, untied, loaded, unclocked, unchained, disagree = [], [], [], [], [], [], []
    order = {(chain, position): name for name, (chain, _, position) in chains.items()}
    for group, members in sorted(groups.items()):
        ties = {instance for _, _, _, instance, master in members if TIE.match(master)}
        for where, x, y, instance, master in members:
            component = components.get(instance)
            if component is None:
                missing.append(f"{instance} ({master}) is not in the layout")
                continue
            if component[1] is None:
                missing.append(f"{instance} ({master}) is not placed")
                continue
            if function_of(component[0]) != function_of(master):
                missing.append(f"{instance} is a {component[0]}, planned as a {master}")
                continue
            cell_x, cell_y = centre(component, sizes)
            distance = math.hypot(cell_x - x, cell_y - y)
            if distance > GROUP_REACH:
                moved.append(f"{instance} at ({cell_x:.2f}, {cell_y:.2f}) um, {distance:.1f} um from the centre of "
                             f"group {group}")
            if where.startswith("channel"):
                x0, y0, x1, y1 = channels[int(where.split()[1])]
                if not (x0 <= cell_x <= x1 and y0 <= cell_y <= y1):
                    moved.append(f"{instance} at ({cell_x:.2f}, {cell_y:.2f}) um, outside {where}")
            cell = component[0]

            # Pins of a used spare on the change list's nets
            listed = {}
            if instance in used:
                listed_master, listed = used[instance]
                problems = [] if listed_master == cell else [f"is a {cell}, listed as a {listed_master}"]
                for pin, net in sorted(listed.items()):
                    found = netlist.pin_net.get((instance, pin))
                    if pin not in inputs[cell] | outputs[cell]:
                        problems.append(f"has no pin {pin}")
                    elif found is None or plain(found) != net:
                        problems.append(f"{pin} is on {plain(found) if found else 'no net'}, not on {net}")
                if problems:
                    disagree.append(f"{instance}: {', '.join(problems)}")
            if TIE.match(cell):
                continue

            # Inputs on the group's own tie cells, the flop's clock and scan pins aside
            for pin in sorted(inputs[cell]):
                if (FLOP.match(cell) and pin in ("CLK", "SE", "SI")) or pin in listed:
                    continue
                driver, _ = netlist.source(instance, pin, NOTHING)
                if driver is None or driver[0] not in ties:
                    untied.append(f"{instance}/{pin} driven by {'/'.join(driver) if driver else 'nothing'}")

            # Flop on the ungated clock, the scan enable and its chain
            if FLOP.match(cell):
                clock, inversions = netlist.source(instance, "CLK", BUFFERS)
                if "CLK" not in listed and (clock != ("PIN", "core_clk") or inversions % 2):
                    unclocked.append(f"{instance} clocked from {'/'.join(clock) if clock else 'nothing'}"
                                     f"{', inverted' if inversions % 2 else ''}")
                enable, inversions = netlist.source(instance, "SE", BUFFERS)
                if "SE" not in listed and (enable != ("PIN", "scan_en") or inversions % 2):
                    unclocked.append(f"{instance} has its scan enable from {'/'.join(enable) if enable else 'nothing'}")
                if "SI" in listed:
                    continue
                link = chains.get(instance)
                if link is None or link[1] != SCAN_CHAIN_CLOCK:
                    unchained.append(f"{instance} is on {'no chain' if link is None else 'chain %d on %s' % link[:2]}")
                    continue
                chain, _, position = link
                expected = ("PIN", f"scan_in[{chain}]") if position == 0 else (order.get((chain, position - 1)), "QN")
                found, inversions = netlist.source(instance, "SI", BUFFERS)
                if found != expected or inversions % 2:
                    unchained.append(f"{instance} takes SI from {'/'.join(found) if found else 'nothing'}"
                                     f"{', inverted' if inversions % 2 else ''}, "
                                     f"not from {'/'.join(str(part) for part in expected)}")
                continue

            # Outputs open
            for pin in sorted(outputs[cell] - set(listed)):
                net = netlist.pin_net.get((instance, pin))
                others = [p for p in netlist.pins.get(net, []) if p != (instance, pin)] if net else []
                if others:
                    loaded.append(f"{instance}/{pin} drives {len(others)} pins, such as {'/'.join(others[0])}")
    for title, found in (("planned spares missing or changed", missing), ("spares moved out of their group", moved),
                         ("spare inputs not on their group's tie cells", untied), ("spare outputs loaded", loaded),
                         ("spare flops off core_clk or scan_en", unclocked), ("spare flops out of a chain", unchained),
                         ("used spares not as the change list says", disagree)):
        for line in found[:5]:
            say(f"  {line}")
        if found:
            fail(f"{len(found)} {title}")
    return groups


def check_changes(nets, used, moves, netlist, spares):
    """Spares named by the change list are planned ones, moved pins sit on their nets, new nets join listed pins."""
    pins_of = {plain(net): pins for net, pins in netlist.pins.items()}
    unplanned = [f"{instance} is not a planned spare" for instance in sorted(used) if instance not in spares]
    astray = []
    for cell, pin, net in moves:
        found = netlist.pin_net.get((cell, pin))
        if cell not in netlist.components:
            astray.append(f"{cell} is not in the layout")
        elif found is None or plain(found) != net:
            astray.append(f"{cell}/{pin} is on {plain(found) if found else 'no net'}, not on {net}")
    listed = defaultdict(set)
    for instance, (_, pins) in used.items():
        for pin, net in pins.items():
            listed[net].add((instance, pin))
    for cell, pin, net in moves:
        listed[net].add((cell, pin))
    strays = []
    for net in nets:
        if net not in pins_of:
            strays.append(f"{net} is not in the layout")
            continue
        others = sorted(set(pins_of[net]) - listed[net])
        if others:
            strays.append(f"{net} joins {len(others)} pins that the change list does not put on it, "
                          f"such as {'/'.join(others[0])}")
    for title, found in (("spares in the change list that are not planned spares", unplanned),
                         ("moved pins not on their nets", astray),
                         ("new nets missing or joining pins the change list does not name", strays)):
        for line in found[:5]:
            say(f"  {line}")
        if found:
            fail(f"{len(found)} {title}")


def channel_boxes(components, sizes):
    banks = sorted((c[1], c) for c in components.values() if c[0] == CHANNEL_BANK and c[1] is not None)
    if len(banks) != 8:
        raise ValueError(f"{len(banks)} placed {CHANNEL_BANK} banks, not 8")
    boxes = []
    for index in range(4):
        left, right = banks[2 * index][1], banks[2 * index + 1][1]
        width, height = sizes[CHANNEL_BANK]
        boxes.append((left[1] + width, left[2], right[1], left[2] + height))
    return boxes


def nearest(point, centres):
    x, y = point
    return min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in centres.items())


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout and check them")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True, help="spares as the placement stage planned them")
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--source", help="name of the layout in the list's header, if not the DEF's path")
    parser.add_argument("--changes", help="change list of a metal-only ECO that puts spares to use")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        sizes, inputs, outputs = read_lef(args.lef)
        plan = read_plan(args.plan)
        chains = read_chains(args.chains)
        nets, used, moves = read_changes(args.changes) if args.changes else ([], {}, [])
        say(f"reading {args.layout}")
        design = read_def(args.layout, sizes)
        netlist = Netlist(design, outputs)
        channels = channel_boxes(netlist.components, sizes)
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL: could not check: {error!r}")
        print("FAIL: spare cells not checked")
        sys.exit(2)
    components = netlist.components
    say(f"{len(plan)} planned spares in {len({row[0] for row in plan})} groups, {len(chains)} flops in the chain list")
    if args.changes:
        say(f"{args.changes}: {len(used)} used spares, {len(moves)} moved pins, {len(nets)} new nets")

    # Check every planned spare, then the rest of the change list
    groups = check_spares(plan, netlist, sizes, inputs, outputs, chains, channels, used)
    spares = {instance for _, _, _, _, instance, _ in plan}
    if args.changes:
        check_changes(nets, used, moves, netlist, spares)
    centres = {}
    for group, members in groups.items():
        placed = [centre(components[instance], sizes) for _, _, _, instance, _ in members
                  if instance in components and components[instance][1] is not None]
        if placed:
            centres[group] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
    if not centres:
        say("FAIL: no group placed")
        print("FAIL: spare cells")
        sys.exit(1)

    # Measure each flop of the design to its nearest group
    flops = {name: centre(component, sizes) for name, component in components.items()
             if FLOP.match(component[0]) and component[1] is not None and name not in spares}
    if not flops:
        fail("the layout has no flops besides the spares")
    distances = {name: nearest(point, centres) for name, point in flops.items()}
    summary = []
    if distances:
        farthest = max(distances, key=lambda name: distances[name][0])
        distance, group = distances[farthest]
        within = sum(1 for value, _ in distances.values() if value <= 20.0)
        summary.append(f"farthest flop from a group: {farthest} at ({flops[farthest][0]:.2f}, {flops[farthest][1]:.2f}) um, "
                       f"{distance:.1f} um from group {group}; {within} of {len(flops)} flops within 20 um")
    for index, (x0, y0, x1, y1) in enumerate(channels):
        inside = [name for name, (x, y) in flops.items() if x0 <= x <= x1 and y0 <= y <= y1]
        if not inside:
            summary.append(f"channel {index} (x {x0:.2f} to {x1:.2f} um): no flops")
            continue
        farthest = max(inside, key=lambda name: distances[name][0])
        distance, group = distances[farthest]
        summary.append(f"channel {index} (x {x0:.2f} to {x1:.2f} um): {len(inside)} flops, farthest {farthest} at "
                       f"({flops[farthest][0]:.2f}, {flops[farthest][1]:.2f}) um, {distance:.1f} um from group {group}")
    for line in summary:
        say(line)

    # Write the list, once every spare has passed
    if failures:
        print(f"FAIL: spare cells, {len(failures)} finding(s); {args.output} not written")
        sys.exit(1)
    where_of = {group: members[0][0] for group, members in groups.items()}
    counts = defaultdict(int)
    for group in groups:
        counts["channel" if where_of[group].startswith("channel") else "rows"] += 1
    spare_flops = sum(1 for *_, master in plan if FLOP.match(master))

    # Net that each used spare drives
    drives = {}
    for instance in used:
        nets_out = [netlist.pin_net.get((instance, pin)) for pin in sorted(outputs[components[instance][0]])]
        drives[instance] = ",".join(plain(net) for net in nets_out if net) or "-"
    used_by_group = defaultdict(int)
    for group, _, _, _, instance, _ in plan:
        used_by_group[group] += instance in used
    used_counts = ", ".join(f"{count} in group {group}" for group, count in sorted(used_by_group.items()) if count)

    with open(args.output, "w") as stream:
        if args.changes:
            stream.write(f"# Generated by scripts/spare_cells.py (make spare-cells) from {args.source or args.layout}, the "
                         f"placement stage's plan and {args.changes}; do not edit\n")
        else:
            stream.write(f"# Generated by scripts/spare_cells.py (make spare-cells) from {args.source or args.layout} and "
                         f"the placement stage's plan; do not edit\n")
        stream.write(f"# {len(groups)} groups ({counts['rows']} in the rows, {counts['channel']} in the pin channels), "
                     f"{len(plan)} cells, {spare_flops} flops on core_clk chains\n")
        if args.changes:
            stream.write(f"# {len(used)} used spares{': ' + used_counts if used_counts else ''}\n")
        stream.write("# place: lower left corner in um; distances from cell centres to the mean centre of a group\n")
        for line in summary:
            stream.write(f"# {line}\n")
        stream.write("group\twhere\tinstance\tmaster\tx\ty" + ("\tdrives" if args.changes else "") + "\n")
        for group, where, _, _, instance, master in plan:
            component = components.get(instance)
            if component is None or component[1] is None:
                continue
            row = f"{group}\t{where}\t{instance}\t{component[0]}\t{component[1]:.3f}\t{component[2]:.3f}"
            if args.changes:
                row += f"\t{drives.get(instance, '-')}"
            stream.write(row + "\n")
    say(f"wrote {args.output}")
    if args.changes:
        print(f"PASS: spare cells, {len(plan)} cells in {len(groups)} groups, each placed in its group, {len(used)} used "
              f"as {args.changes} says and the rest tied and unloaded, {len(moves)} moved pins on their nets, "
              f"{spare_flops} flops clocked and stitched")
    else:
        print(f"PASS: spare cells, {len(plan)} cells in {len(groups)} groups, each placed in its group, tied and unloaded, "
              f"{spare_flops} flops clocked and stitched")


if __name__ == "__main__":
    main()
