#!/usr/bin/env python3
"""Functional ECO change list from two netlists.

Compares the next state of every register, every output port and every macro input
of the base netlist (the routed layout's) with those of the reference netlist (the
changed RTL, synthesized), by bit-parallel random simulation over the registers,
input ports and macro outputs that both share. For each end that differs, it copies
the reference's logic cone down to nets whose function the base already has, and
writes the cells, nets and pin moves that make the base compute the reference's
function. The equivalence check of the result against the reference is the proof;
the simulation only chooses the change.
"""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile


# Liberty: each cell's pins, directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", "")
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            body = block_at(text, cell_match.end() - 1)
            cell = {"pins": {}, "ff": "ff" in re.findall(r"\b(ff|latch|statetable)\s*\(", body),
                    "icg": "clock_gating_integrated_cell" in body,
                    "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin_match.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin_match.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None}
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = block_at(body, bus_match.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                cell["pins"][bus_match.group(1)] = {
                    "direction": direction.group(1) if direction else "input", "function": None, "bus": True}
            cells.setdefault(name, cell)
    return cells


def block_at(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ValueError("unbalanced braces in Liberty")


# Liberty boolean functions, compiled to Python over bit-parallel integers
def compile_function(function, mask_name="MASK"):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^]|\d", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            return f"({mask_name} ^ {parse_unary()})"
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {function}")
            result = inner
        elif token == "1":
            result = mask_name
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"({mask_name} ^ {result})"
        return result

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {function}")
    return expression


# Netlist through Yosys's JSON, one bit per net
def read_netlist(path, liberty_paths, top, work):
    json_path = os.path.join(work, hashlib.md5(os.path.abspath(path).encode()).hexdigest() + ".json")
    script = "".join(f"read_liberty -lib -ignore_miss_func {lib}; " for lib in liberty_paths)
    script += f"read_verilog {path}; hierarchy -top {top}; write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"eco_changes: yosys could not read {path}:\n{result.stderr[-2000:]}")
    with open(json_path) as stream:
        module = json.load(stream)["modules"][top]
    os.remove(json_path)

    names = {}
    for name, entry in module["netnames"].items():
        hidden = entry.get("hide_name", 0)
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
            if bit not in names or (names[bit][1] and not hidden):
                names[bit] = (label, hidden)
    ports = {}
    for name, entry in module["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
            ports[label] = (entry["direction"], bit)
    cells = {}
    for name, entry in module["cells"].items():
        cells[name] = {"type": entry["type"], "pins": {pin: bits for pin, bits in entry["connections"].items()}}
    return {"names": {bit: label for bit, (label, _) in names.items()}, "ports": ports, "cells": cells}


class Simulation:
    """Random simulation of a netlist's logic between registers, ports and macros."""

    def __init__(self, netlist, library, values, width, constants):
        self.netlist = netlist
        self.library = library
        self.values = values
        self.width = width
        self.mask = (1 << width) - 1
        self.signal = {"0": 0, "1": self.mask, "x": 0, "z": 0}
        self.driver = {}
        self.loads = {}
        self.sequential = {}
        for name, cell in netlist["cells"].items():
            lib = library.get(cell["type"])
            if lib is None:
                sys.exit(f"eco_changes: no Liberty cell {cell['type']} for {name}")
            for pin, bits in cell["pins"].items():
                info = lib["pins"].get(pin)
                if info is None:
                    sys.exit(f"eco_changes: {cell['type']} has no pin {pin}")
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if info["direction"] == "output":
                        self.driver[bit] = (name, key)
                    else:
                        self.loads.setdefault(bit, []).append((name, key))
            if lib["sequential"] or lib.get("bus_macro") or any(p.get("bus") for p in lib["pins"].values()):
                self.sequential[name] = lib
        for label, (direction, bit) in netlist["ports"].items():
            if direction == "input":
                self.driver[bit] = ("", label)
            else:
                self.loads.setdefault(bit, []).append(("", label))
        self.constants = constants
        self.compiled = {}

    def variable(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(self.width)
        return self.values[key]

    def value(self, bit):
        if isinstance(bit, str):
            return self.signal[bit]
        if bit in self.signal:
            return self.signal[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signal:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signal[current] = 0
                stack.pop()
                continue
            cell_name, pin = source
            if cell_name == "":
                self.signal[current] = self.constants.get(pin, None)
                if self.signal[current] is None:
                    self.signal[current] = self.variable("P:" + pin)
                stack.pop()
                continue
            cell = self.netlist["cells"][cell_name]
            lib = self.library[cell["type"]]
            if cell_name in self.sequential:
                self.signal[current] = self.variable(f"R:{cell_name}:{pin}")
                stack.pop()
                continue
            inputs = {}
            missing = []
            for input_pin, bits in cell["pins"].items():
                if lib["pins"][input_pin]["direction"] == "output":
                    continue
                input_bit = bits[0]
                if isinstance(input_bit, str) or input_bit in self.signal:
                    inputs[input_pin] = self.signal[input_bit]
                else:
                    missing.append(input_bit)
            if missing:
                stack.extend(missing)
                continue
            function = lib["pins"][pin]["function"]
            if function is None:
                sys.exit(f"eco_changes: {cell['type']} pin {pin} has no function")
            key = (cell["type"], pin)
            if key not in self.compiled:
                self.compiled[key] = eval("lambda v, MASK: " + compile_function(function))
            self.signal[current] = self.compiled[key](inputs, self.mask) & self.mask
            stack.pop()
        return self.signal[bit]

    def pin_bit(self, cell_name, pin):
        bits = self.netlist["cells"][cell_name]["pins"].get(pin)
        return None if bits is None else bits[0]

    def clock_enable(self, cell_name):
        """The enable of a register's clock: the product of the gates on its clock path."""
        enable = self.mask
        bit = self.pin_bit(cell_name, "CLK")
        for _ in range(64):
            source = self.driver.get(bit)
            if source is None or source[0] == "":
                return enable, (source[1] if source else None)
            driver_name, _ = source
            driver = self.netlist["cells"][driver_name]
            lib = self.library[driver["type"]]
            if lib["icg"]:
                gate = self.value(self.pin_bit(driver_name, "ENA"))
                if "SE" in driver["pins"]:
                    gate |= self.value(self.pin_bit(driver_name, "SE"))
                enable &= gate
                bit = self.pin_bit(driver_name, "CLK")
            elif "A" in driver["pins"] and len(lib["pins"]) <= 4:
                bit = self.pin_bit(driver_name, "A")
            else:
                sys.exit(f"eco_changes: clock of {cell_name} passes {driver['type']} {driver_name}")
        sys.exit(f"eco_changes: clock of {cell_name} is deeper than 64 cells")

    def next_state(self, cell_name):
        """The register's QN after the next edge."""
        cell = self.netlist["cells"][cell_name]
        data = self.value(self.pin_bit(cell_name, "D"))
        if "SE" in cell["pins"]:
            select = self.value(self.pin_bit(cell_name, "SE"))
            data = (select & self.value(self.pin_bit(cell_name, "SI"))) | ((self.mask ^ select) & data)
        enable, clock = self.clock_enable(cell_name)
        held = self.variable(f"R:{cell_name}:QN")
        return (enable & (self.mask ^ data)) | ((self.mask ^ enable) & held), clock


def md5(path):
    with open(path, "rb") as stream:
        return hashlib.md5(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base layout's netlist")
    parser.add_argument("--reference", required=True, help="the changed RTL, synthesized")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="ulverston_crf")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"],
                        help="input ports held at a value, as in functional mode")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R", help="master of a new register")
    parser.add_argument("--vectors", type=int, default=1 << 16)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the output would change")
    args = parser.parse_args()

    random.seed(args.seed)
    print("eco_changes: reading Liberty", flush=True)
    library = read_liberty(args.liberty)
    work = tempfile.mkdtemp(prefix="eco_changes_")
    print(f"eco_changes: reading {args.base}", flush=True)
    base = read_netlist(args.base, args.liberty, args.top, work)
    print(f"eco_changes: reading {args.reference}", flush=True)
    reference = read_netlist(args.reference, args.liberty, args.top, work)
    os.rmdir(work)

    mask = (1 << args.vectors) - 1
    constants = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        constants[port] = mask if value == "1" else 0
    values = {}
    base_sim = Simulation(base, library, values, args.vectors, constants)
    reference_sim = Simulation(reference, library, values, args.vectors, constants)

    # Registers by name
    def registers(netlist):
        return {name for name, cell in netlist["cells"].items()
                if library[cell["type"]]["sequential"] and not library[cell["type"]]["icg"]
                and "QN" in cell["pins"] and "D" in cell["pins"]}

    base_registers = registers(base)
    reference_registers = registers(reference)
    added = sorted(reference_registers - base_registers)
    removed = sorted(base_registers - reference_registers)
    print(f"eco_changes: {len(base_registers)} base registers, {len(reference_registers)} reference registers, "
          f"{len(added)} new, {len(removed)} gone", flush=True)
    if removed:
        sys.exit("eco_changes: registers of the base are gone from the reference: " + ", ".join(removed[:10]))

    # Ends whose next state differs
    print("eco_changes: simulating the next state of every register", flush=True)
    changed = []
    for name in sorted(base_registers):
        base_next, base_clock = base_sim.next_state(name)
        reference_next, reference_clock = reference_sim.next_state(name)
        if base_clock != reference_clock:
            sys.exit(f"eco_changes: {name} is clocked from {base_clock} in the base, {reference_clock} in the reference")
        if base_next != reference_next:
            changed.append(("register", name))
    for label, (direction, bit) in sorted(base["ports"].items()):
        if direction != "output":
            continue
        if label not in reference["ports"]:
            sys.exit(f"eco_changes: output {label} is gone from the reference")
        if label.startswith("scan_out"):
            continue
        if base_sim.value(bit) != reference_sim.value(reference["ports"][label][1]):
            changed.append(("port", label))
    for name, cell in sorted(base["cells"].items()):
        lib = library[cell["type"]]
        if not any(pin.get("bus") for pin in lib["pins"].values()):
            continue
        other = reference["cells"].get(name)
        if other is None:
            sys.exit(f"eco_changes: macro {name} is gone from the reference")
        for pin, bits in cell["pins"].items():
            if lib["pins"][pin]["direction"] == "output":
                continue
            for index, bit in enumerate(bits):
                if base_sim.value(bit) != reference_sim.value(other["pins"][pin][index]):
                    changed.append(("macro", f"{name}/{pin}[{index}]"))
    print(f"eco_changes: {len(changed)} ends differ", flush=True)
    for kind, name in changed:
        print(f"  {kind} {name}")

    # Base nets by function
    # A net that is constant in every vector is taken only from a tie cell or a constant,
    # because a rare function of many inputs can look constant.
    print("eco_changes: indexing the base's nets by function", flush=True)
    by_function = {}
    for bit in sorted(set(base_sim.driver)):
        value = base_sim.value(bit)
        source = base_sim.driver[bit]
        if value in (0, mask) and not (source[0] and base["cells"][source[0]]["type"].startswith("TIE")):
            continue
        by_function.setdefault(value, []).append(bit)

    def base_root(bit):
        """The first net of a buffer chain, whose driver is not a buffer."""
        for _ in range(64):
            source = base_sim.driver.get(bit)
            if source is None or source[0] == "":
                return bit
            cell = base["cells"][source[0]]
            if not cell["type"].startswith(("BUF", "HB")):
                return bit
            bit = cell["pins"]["A"][0]
        return bit

    def buffer_depth(bit):
        """Buffers between a net and the root of its buffer tree."""
        depth = 0
        while base_root(bit) != bit:
            source = base_sim.driver[bit]
            bit = base["cells"][source[0]]["pins"]["A"][0]
            depth += 1
        return depth

    def base_name(bit):
        if isinstance(bit, str):
            return "1'b" + bit
        return base["names"][bit]

    def buffer_tree(bit):
        """Every net of the buffer tree from a root net, and the loads at its ends."""
        nets, ends, stack = [bit], [], [bit]
        while stack:
            current = stack.pop()
            for cell_name, pin in base_sim.loads.get(current, []):
                cell = base["cells"][cell_name] if cell_name else None
                if cell is not None and cell["type"].startswith(("BUF", "HB")):
                    output = cell["pins"]["Y"][0]
                    nets.append(output)
                    stack.append(output)
                else:
                    ends.append((cell_name, pin))
        return nets, ends

    # The reference function that each changed end needs, and where it goes in the base
    wanted = []
    for kind, name in changed:
        if kind == "register":
            base_enable, _ = base_sim.clock_enable(name)
            reference_enable, _ = reference_sim.clock_enable(name)
            if base_enable != reference_enable:
                sys.exit(f"eco_changes: {name} is gated differently in the base and the reference")
            wanted.append((("register", name), reference_sim.pin_bit(name, "D"), (name, "D")))
        elif kind == "port":
            sys.exit(f"eco_changes: output port {name} changes, which the change list does not cover")
        else:
            cell_name, pin = name.split("/")
            sys.exit(f"eco_changes: macro pin {name} changes, which the change list does not cover")

    # Move a whole buffer tree to the new function at its driver where every load of the
    # tree needs it, so that the loads keep their nets and routes
    by_reference_net = {}
    for end, reference_bit, pin in wanted:
        by_reference_net.setdefault(reference_bit, []).append(pin)
    at_driver = {}
    for reference_bit, pins in by_reference_net.items():
        roots = sorted({base_root(base["cells"][cell]["pins"][pin][0]) for cell, pin in pins}, key=base_name)
        trees = []
        for root in roots:
            _, ends = buffer_tree(root)
            others = sorted(set(ends) - set(pins))
            if not base_sim.driver.get(root, ("",))[0] or any(pin != "SI" for _, pin in others):
                break
            trees.append((root, others))
        else:
            at_driver[reference_bit] = trees

    # Copy the reference cones
    new_cells = []
    new_nets = {}
    pin_moves = []
    copied = {}
    cut_roots = {}
    for reference_bit, trees in at_driver.items():
        for root, _ in trees:
            cut_roots.setdefault(base_sim.value(root), root)

    def net_for(reference_bit):
        """A base net, or a new one, that carries the reference net's function."""
        if isinstance(reference_bit, str):
            return "1'b" + reference_bit
        if reference_bit in copied:
            return copied[reference_bit]
        value = reference_sim.value(reference_bit)
        if value in cut_roots:
            root = cut_roots[value]
            name = args.prefix + "in_" + clean(base_name(root))
            new_nets[name] = True
            copied[reference_bit] = name
            return name
        if value in by_function:
            # Take the root of a buffer tree, but never an input port's own net, which
            # meets only its port buffer: take that buffer's output instead
            candidates = set()
            for bit in by_function[value]:
                root = base_root(bit)
                if base_sim.driver.get(root, ("x",))[0] == "":
                    candidates.update(output for output in by_function[value]
                                      if base_sim.driver.get(output, ("",))[0] and base_root(output) == root)
                else:
                    candidates.add(root)
            candidates = sorted(candidates, key=lambda bit: (buffer_depth(bit), base_name(bit)))
            if not candidates:
                sys.exit(f"eco_changes: reference net {reference['names'].get(reference_bit)} matches only a port")
            copied[reference_bit] = base_name(candidates[0])
            return copied[reference_bit]
        source = reference_sim.driver.get(reference_bit)
        if source is None or source[0] == "":
            sys.exit(f"eco_changes: reference net {reference['names'].get(reference_bit)} has no match in the base")
        cell_name, output_pin = source
        cell = reference["cells"][cell_name]
        lib = library[cell["type"]]
        if lib["sequential"]:
            if cell_name not in added:
                sys.exit(f"eco_changes: reference register {cell_name} output has no match in the base")
            name = args.prefix + clean(cell_name) + "_q"
            copied[reference_bit] = name
            new_nets[name] = True
            return name
        name = args.prefix + clean(reference["names"].get(reference_bit, f"n{reference_bit}"))
        copied[reference_bit] = name
        new_nets[name] = True
        connections = {output_pin: name}
        for pin, bits in sorted(cell["pins"].items()):
            if lib["pins"][pin]["direction"] != "output":
                connections[pin] = net_for(bits[0])
        new_cells.append(("cell", args.prefix + clean(cell_name), cell["type"], connections))
        return name

    def clean(text):
        return re.sub(r"[^A-Za-z0-9_]+", "_", text).strip("_")

    # New registers, each an ungated scan flop; the stage connects its clock and scan pins
    for name in added:
        cell = reference["cells"][name]
        enable, clock = reference_sim.clock_enable(name)
        if enable != mask:
            sys.exit(f"eco_changes: new register {name} is behind a clock gate in the reference")
        output = args.prefix + clean(name) + "_q"
        new_nets[output] = True
        copied.setdefault(cell["pins"]["QN"][0], output)
    for name in added:
        cell = reference["cells"][name]
        _, clock = reference_sim.clock_enable(name)
        data = net_for(cell["pins"]["D"][0])
        output = copied[cell["pins"]["QN"][0]]
        new_cells.append(("flop", name, args.scan_master, {"D": data, "QN": output, "CLK": clock}))

    for end, reference_bit, (cell_name, pin) in wanted:
        if reference_bit not in at_driver:
            pin_moves.append((cell_name, pin, net_for(reference_bit)))

    # A tree moved at its driver: the old driver goes onto a new net, which the copied cone
    # reads, and the cone's last cell drives the tree's root net
    renamed = {}

    def driver_pin_of(cell):
        return next(pin for pin in cell[3] if pin in ("Y", "QN"))

    # Scan inputs on the tree keep the old function, so that the chain still shifts. A second
    # tree of the same function gets its own copy of the cone's last cell.
    for reference_bit, trees in sorted(at_driver.items(), key=lambda item: base_name(item[1][0][0])):
        new_net = net_for(reference_bit)
        if new_net not in new_nets:
            sys.exit(f"eco_changes: the new function of {base_name(trees[0][0])} is not a new net")
        last = next(cell for cell in new_cells if cell[3].get(driver_pin_of(cell)) == new_net)
        for number, (root, others) in enumerate(trees):
            cut = args.prefix + "in_" + clean(base_name(root))
            if cut not in new_nets:
                print(f"eco_changes: the new function of {base_name(root)} does not read its old one, "
                      f"so its old driver is left without loads")
                new_nets[cut] = True
            driver_cell, driver_pin = base_sim.driver[root]
            pin_moves.append((driver_cell, driver_pin, cut))
            for cell_name, pin in others:
                pin_moves.append((cell_name, pin, cut))
            if number == 0:
                renamed[new_net] = base_name(root)
            else:
                output_pin = driver_pin_of(last)
                connections = dict(last[3])
                connections[output_pin] = base_name(root)
                new_cells.append(("cell", f"{last[1]}_{number}", last[2], connections))
        del new_nets[new_net]
    for index, (kind, name, master, connections) in enumerate(new_cells):
        new_cells[index] = (kind, name, master, {pin: renamed.get(net, net) for pin, net in connections.items()})
    pin_moves = [(cell_name, pin, renamed.get(net, net)) for cell_name, pin, net in pin_moves]

    # Write the change list
    lines = [
        "# Functional ECO change list, written by scripts/eco_changes.py; do not edit",
        f"# base {os.path.relpath(args.base)} md5 {md5(args.base)}",
        f"# reference {os.path.relpath(args.reference)} md5 {md5(args.reference)}",
        f"# {len(changed)} ends differ, {len(added)} new registers, {args.vectors} random vectors, seed {args.seed}",
        "#",
        "# net NAME                      a new net",
        "# cell NAME MASTER PIN=NET...   a new cell",
        "# flop NAME MASTER PIN=NET...   a new register, named as in the reference; the stage connects",
        "#                               CLK to an ungated leaf of the named clock, SE and SI into a chain",
        "# move CELL PIN NET             a base cell's pin onto another net",
    ]
    for name in sorted(new_nets):
        lines.append(f"net {name}")
    for kind, name, master, connections in new_cells:
        pins = " ".join(f"{pin}={net}" for pin, net in connections.items())
        lines.append(f"{kind} {name} {master} {pins}")
    for cell_name, pin, net in pin_moves:
        lines.append(f"move {cell_name} {pin} {net}")
    text = "\n".join(lines) + "\n"
    print(f"eco_changes: {len(new_cells)} cells ({len(added)} registers), {len(new_nets)} new nets, "
          f"{len(pin_moves)} pin moves", flush=True)
    if args.check:
        with open(args.output) as stream:
            if stream.read() != text:
                sys.exit(f"eco_changes: {args.output} differs from what the netlists give")
        print(f"eco_changes: {args.output} is up to date")
        return
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"eco_changes: wrote {args.output}")


if __name__ == "__main__":
    main()
