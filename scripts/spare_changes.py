#!/usr/bin/env python3
# Metal-only ECO change list on spare cells

import argparse
import gzip
import hashlib
import math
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
        sys.exit(f"spare_changes: yosys could not read {path}:\n{result.stderr[-2000:]}")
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
                sys.exit(f"spare_changes: no Liberty cell {cell['type']} for {name}")
            for pin, bits in cell["pins"].items():
                info = lib["pins"].get(pin)
                if info is None:
                    sys.exit(f"spare_changes: {cell['type']} has no pin {pin}")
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
                sys.exit(f"spare_changes: {cell['type']} pin {pin} has no function")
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
                sys.exit(f"spare_changes: clock of {cell_name} passes {driver['type']} {driver_name}")
        sys.exit(f"spare_changes: clock of {cell_name} is deeper than 64 cells")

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




# Spare cells of release 1.3's list, by group
def read_spares(path):
    groups = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("group\t") or not line.strip():
                continue
            group, where, instance, master, x, y = line.rstrip("\n").split("\t")[:6]
            entry = groups.setdefault(int(group), {"where": where, "cells": {}})
            kind = instance.rsplit("_", 1)[1]
            entry["cells"][kind] = (instance, master, float(x), float(y))
    for entry in groups.values():
        logic = [cell for kind, cell in entry["cells"].items() if not kind.startswith("tie")]
        entry["centre"] = (sum(cell[2] for cell in logic) / len(logic), sum(cell[3] for cell in logic) / len(logic))
    return groups


# Lower left corner of every placed cell
def read_places(path):
    places = {}
    dbu = None
    inside = False
    text = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                text += line
                if ";" in line:
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text.replace("\n", " "))
                    if match:
                        places[match.group(1).replace("\\", "")] = (float(match.group(3)) / dbu, float(match.group(4)) / dbu)
                    text = ""
    if not places:
        sys.exit(f"spare_changes: no placed cells in {path}")
    return places


# Boxes of the macros, from their places and their LEF sizes
def macro_boxes(path, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    boxes = []
    dbu = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(3)) / dbu, float(match.group(4)) / dbu
                boxes.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if lefs and not boxes:
        sys.exit(f"spare_changes: FAIL: no macro of the LEFs is placed in {path}")
    return boxes


def crosses_macro(a, b, boxes):
    """Both L-shaped paths between two points cross a macro."""
    def horizontal(y, x0, x1, box):
        return box[2] < y < box[4] and min(x0, x1) < box[3] and max(x0, x1) > box[1]

    def vertical(x, y0, y1, box):
        return box[1] < x < box[3] and min(y0, y1) < box[4] and max(y0, y1) > box[2]

    first = any(horizontal(a[1], a[0], b[0], box) or vertical(b[0], a[1], b[1], box) for box in boxes)
    second = any(vertical(a[0], a[1], b[1], box) or horizontal(b[1], a[0], b[0], box) for box in boxes)
    return first and second


# Routing layers above the limit in each named net's wires
def net_layers(path, names, limit):
    wanted = set(names)
    above = set()
    limit_number = int(limit[1:])
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_changes: FAIL: no NETS section in {path}")
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        layers = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", statement)}
        if any(layer > limit_number for layer in layers):
            above.add(match.group(1).replace("\\", ""))
    return above


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Recipes for one select, T = D | (pad & format), from the old driver's input Y0 = ~D
# Each step is (name, kind, pins); a pin's value is a source ("Y0", "pad", "keep", "format",
# "format_n", "tielo"), a step's name, or absent (the spare's tie). "inverter" is any of INV,
# NOR2 with B low or NAND2 with B high.
RECIPES = [
    ("oai21 on keep", [("out", "oai", {"A1": "keep", "A2": "format_n", "B": "Y0"})]),
    ("inverter and oai21", [("keep", "inverter", {"A": "pad"}),
                            ("out", "oai", {"A1": "keep", "A2": "format_n", "B": "Y0"})]),
    ("aoi21 and nand2", [("term", "aoi", {"A1": "pad", "A2": "format", "B": "tielo"}),
                         ("out", "nand", {"A": "Y0", "B": "term"})]),
    ("inverter and ao22", [("data", "inverter", {"A": "Y0"}),
                           ("out", "ao", {"A1": "data", "A2": "data", "B1": "pad", "B2": "format"})]),
    ("two nand2", [("term", "nand", {"A": "pad", "B": "format"}),
                   ("out", "nand", {"A": "Y0", "B": "term"})]),
    ("nor2, inverter and nand2", [("both", "nor", {"A": "keep", "B": "format_n"}),
                                  ("term", "inverter", {"A": "both"}),
                                  ("out", "nand", {"A": "Y0", "B": "term"})]),
]
# With a driver that is not an inverter, the select reads the old D net itself.
POSITIVE_RECIPES = [
    ("ao22", [("out", "ao", {"A1": "D", "A2": "D", "B1": "pad", "B2": "format"})]),
    ("aoi21 and inverter", [("low", "aoi", {"A1": "pad", "A2": "format", "B": "D"}),
                            ("out", "inverter", {"A": "low"})]),
    ("inverter and oai21", [("Y0", "inverter", {"A": "D"}),
                            ("out", "oai", {"A1": "keep", "A2": "format_n", "B": "Y0"})]),
]
KIND_CELLS = {"oai": ["oai"], "aoi": ["aoi"], "ao": ["ao"], "nand": ["nand0", "nand1", "nand"],
              "nor": ["nor"], "buf": ["buf", "buf0", "buf1"],
              "inverter": ["inv0", "inv1", "nor", "nand0", "nand1", "nand"]}
FUNCTIONS = {
    "INV": lambda p, m: m ^ p["A"],
    "BUF": lambda p, m: p["A"],
    "NAND2": lambda p, m: m ^ (p["A"] & p["B"]),
    "NOR2": lambda p, m: m ^ (p["A"] | p["B"]),
    "AOI21": lambda p, m: m ^ ((p["A1"] & p["A2"]) | p["B"]),
    "OAI21": lambda p, m: m ^ ((p["A1"] | p["A2"]) & p["B"]),
    "AO22": lambda p, m: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
}
GATE_PS = 60.0
WIRE_PS_PER_UM = 2.6
ACROSS_UM = 30.0
FEED_SPAN_UM = 60.0
LOCAL_REGISTERS = 16
LOCAL_REACH_UM = 30.0
REPEAT_REACH_UM = 60.0
ACROSS_FACTOR = 1.4
TIE_LEVEL = {"INV": 0, "BUF": 0, "NOR2": 0, "AO22": 0, "NAND2": 1, "AOI21": 1, "OAI21": 1}


def function_name(master):
    return re.sub(r"x\d.*$", "", master)


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO change list on spare cells")
    parser.add_argument("--base", required=True, help="the base layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the base layout's DEF")
    parser.add_argument("--spares", required=True, help="the base's spare cell list")
    parser.add_argument("--reference", required=True, help="the changed RTL, synthesized")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="ulverston_crf")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"],
                        help="input ports held at a value, as in functional mode")
    parser.add_argument("--vectors", type=int, default=1 << 14)
    parser.add_argument("--prefix", default="eco_zp_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--orders", type=int, default=20000, help="shuffled orders of the ends to try")
    parser.add_argument("--max-layer", default="M5", help="the ECO's highest routing layer")
    parser.add_argument("--macro-lef", nargs="*", default=[],
                        help="LEFs of macros that block the ECO's layers: no select is built across one")
    parser.add_argument("--slack", required=True,
                        help="setup slack in ps of each changed register's D pin on the base, a register and a slack a line")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the output would change")
    args = parser.parse_args()

    random.seed(args.seed)
    say("reading Liberty")
    library = read_liberty(args.liberty)
    work = tempfile.mkdtemp(prefix="spare_changes_")
    say(f"reading {args.base}")
    base = read_netlist(args.base, args.liberty, args.top, work)
    say(f"reading {args.reference}")
    reference = read_netlist(args.reference, args.liberty, args.top, work)
    os.rmdir(work)
    places = read_places(args.def_file)
    boxes = macro_boxes(args.def_file, args.macro_lef)
    groups = read_spares(args.spares)
    spare_names = {cell[0] for entry in groups.values() for cell in entry["cells"].values()}
    say(f"{len(groups)} spare groups, {len(spare_names)} spare cells, {len(places)} placed cells")

    mask = (1 << args.vectors) - 1
    constants = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        constants[port] = mask if value == "1" else 0
    values = {}
    base_sim = Simulation(base, library, values, args.vectors, constants)
    reference_sim = Simulation(reference, library, values, args.vectors, constants)

    # Registers by name; the spare flops are the base's own
    def registers(netlist):
        return {name for name, cell in netlist["cells"].items()
                if library[cell["type"]]["sequential"] and not library[cell["type"]]["icg"]
                and "QN" in cell["pins"] and "D" in cell["pins"]}

    base_registers = registers(base) - spare_names
    reference_registers = registers(reference)
    if base_registers != reference_registers:
        sys.exit("spare_changes: FAIL: the registers differ: "
                 + ", ".join(sorted(base_registers ^ reference_registers)[:10])
                 + "; a metal-only change adds and removes none")
    say(f"{len(base_registers)} registers in both netlists")

    # Ends whose next state differs
    say(f"simulating the next state of every register over {args.vectors} random vectors")
    changed = []
    for name in sorted(base_registers):
        base_next, base_clock = base_sim.next_state(name)
        reference_next, reference_clock = reference_sim.next_state(name)
        if base_clock != reference_clock:
            sys.exit(f"spare_changes: FAIL: {name} is clocked from {base_clock} in the base, {reference_clock} in the reference")
        if base_next != reference_next:
            if base_sim.clock_enable(name)[0] != reference_sim.clock_enable(name)[0]:
                sys.exit(f"spare_changes: FAIL: {name} is gated differently in the base and the reference")
            changed.append(name)
    for label, (direction, bit) in sorted(base["ports"].items()):
        if direction == "output" and not label.startswith("scan_out"):
            if base_sim.value(bit) != reference_sim.value(reference["ports"][label][1]):
                sys.exit(f"spare_changes: FAIL: output {label} changes, which spare cells cannot cover here")
    for name, cell in sorted(base["cells"].items()):
        lib = library[cell["type"]]
        if not any(pin.get("bus") for pin in lib["pins"].values()):
            continue
        for pin, bits in cell["pins"].items():
            if lib["pins"][pin]["direction"] == "output":
                continue
            for index, bit in enumerate(bits):
                if base_sim.value(bit) != reference_sim.value(reference["cells"][name]["pins"][pin][index]):
                    sys.exit(f"spare_changes: FAIL: macro pin {name}/{pin}[{index}] changes")
    say(f"{len(changed)} registers differ")
    for name in changed:
        say(f"  {name}")
    if not changed:
        sys.exit("spare_changes: FAIL: no register differs, so the reference is the base")

    def name_of(bit):
        return base["names"][bit]

    def driver_place(bit):
        source = base_sim.driver.get(bit)
        if source is None or source[0] == "":
            return None
        return places.get(source[0])

    # Each changed end's values: the old D, the new D, and the old driver's input
    ends = []
    for name in changed:
        d_bit = base_sim.pin_bit(name, "D")
        driver_name, _ = base_sim.driver[d_bit]
        driver = base["cells"][driver_name]
        old = base_sim.value(d_bit)
        new = reference_sim.value(reference_sim.pin_bit(name, "D"))
        y0 = driver["pins"]["A"][0] if function_name(driver["type"]) == "INV" else None
        if y0 is not None and base_sim.value(y0) != mask ^ old:
            sys.exit(f"spare_changes: FAIL: the inverter ahead of {name}/D does not invert")
        delta = new ^ old
        if delta & old:
            sys.exit(f"spare_changes: FAIL: the change clears bits of {name}/D, which the recipes do not cover")
        ends.append({"name": name, "d": d_bit, "old": old, "new": new, "y0": y0, "delta": delta,
                     "driver": driver_name, "driver_master": driver["type"], "place": places[name]})

    # Base slack of each changed D pin
    base_slack = {}
    with open(args.slack) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                base_slack[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"spare_changes: FAIL: unparsed line in {args.slack}: {line.strip()}")
    for end in ends:
        if end["name"] not in base_slack:
            sys.exit(f"spare_changes: FAIL: {args.slack} gives no slack for {end['name']}")
        end["slack"] = base_slack[end["name"]]

    # The format: the one register whose stored value covers every change
    format_register = None
    for name in sorted(base_registers):
        stored = mask ^ base_sim.value(base_sim.pin_bit(name, "QN"))
        if all(end["delta"] & ~stored & mask == 0 for end in ends):
            if format_register is not None:
                sys.exit(f"spare_changes: FAIL: both {format_register} and {name} cover the change")
            format_register = name
    if format_register is None:
        sys.exit("spare_changes: FAIL: no register covers the change")
    format_value = mask ^ base_sim.value(base_sim.pin_bit(format_register, "QN"))
    say(f"format: {format_register}, at {places[format_register][0]:.2f} {places[format_register][1]:.2f} um")

    # Base nets by value, driven by a cell
    by_value = {}
    for bit in sorted(base_sim.driver, key=lambda b: (isinstance(b, str), str(b))):
        if isinstance(bit, str) or base_sim.driver[bit][0] == "":
            continue
        by_value.setdefault(base_sim.value(bit), []).append(bit)
    format_nets = by_value.get(format_value, [])
    format_n_nets = by_value.get(mask ^ format_value, [])
    say(f"nets carrying the format: {', '.join(name_of(b) for b in format_nets) or 'none'}; "
        f"its complement: {', '.join(name_of(b) for b in format_n_nets) or 'none'}")

    # Nets of an end's fan-in cone, a few cells deep
    def cone_nets(bit, depth):
        found, frontier = [], [bit]
        for _ in range(depth):
            following = []
            for current in frontier:
                source = base_sim.driver.get(current)
                if source is None or source[0] == "" or source[0] in base_sim.sequential:
                    continue
                for pin, bits in sorted(base["cells"][source[0]]["pins"].items()):
                    lib_pin = library[base["cells"][source[0]]["type"]]["pins"][pin]
                    if lib_pin["direction"] != "output" and not isinstance(bits[0], str) and bits[0] not in found:
                        found.append(bits[0])
                        following.append(bits[0])
            frontier = following
        return found

    # A pad bit that no net carries, made by one NAND2 or NOR2 from two nets of the cone:
    # keep = a & b gives pad = NAND2(a, b), keep = a | b gives pad = NOR2(a, b), and so on
    def derive_pad(end, window):
        nets = cone_nets(end["d"], 5)
        for index, first in enumerate(nets):
            for second in nets[index + 1:]:
                a, b = base_sim.value(first), base_sim.value(second)
                for kind, output in (("nand", mask ^ (a & b)), ("nor", mask ^ (a | b))):
                    if output & window == end["delta"]:
                        return (kind, first, second, "pad")
                    if (mask ^ output) & window == end["delta"]:
                        return (kind, first, second, "keep")
        return None

    # Registers that a net reaches through logic: a new load on a net that few registers
    # read slows no other path, so the pad and keep nets are taken from the most local ones
    def fanout_registers(bit, limit=2000):
        seen, stack, count = {bit}, [bit], 0
        while stack and count < limit:
            current = stack.pop()
            for cell_name, pin in base_sim.loads.get(current, []):
                if cell_name == "" or cell_name in base_sim.sequential:
                    count += 1
                    continue
                cell = base["cells"][cell_name]
                for out_pin, bits in cell["pins"].items():
                    if library[cell["type"]]["pins"][out_pin]["direction"] == "output" and bits[0] not in seen:
                        seen.add(bits[0])
                        stack.append(bits[0])
        return count

    # Pad nets of each end: a net that is the pad bit wherever the format is 1 and the old D is 0
    say("finding each end's pad and keep nets")
    for end in ends:
        window = format_value & (mask ^ end["old"])
        pads, keeps = [], []
        for value, bits in by_value.items():
            if value & window == end["delta"]:
                pads.extend(bits)
            elif (mask ^ value) & window == end["delta"]:
                keeps.extend(bits)
        high = net_layers(args.def_file, [name_of(bit) for bit in pads + keeps], args.max_layer)
        pads = [bit for bit in pads if name_of(bit) not in high]
        keeps = [bit for bit in keeps if name_of(bit) not in high]
        for kind, found in (("pad", pads), ("keep", keeps)):
            found.sort(key=lambda bit: (fanout_registers(bit), distance(driver_place(bit) or (1e9, 1e9), end["place"]),
                                        name_of(bit)))
            end[kind] = found[0] if found else None
        end["derive"] = None
        if end["pad"] is None and end["keep"] is None:
            end["derive"] = derive_pad(end, window)
            if end["derive"] is None:
                sys.exit(f"spare_changes: FAIL: no base net or pair of nets carries the pad bit of {end['name']}")
            kind, first, second, made = end["derive"]
            say(f"  {end['name']}: {made} from {kind} of {name_of(first)} and {name_of(second)}")
            continue
        # Take only the more local polarity where the other one reaches beyond a couple of bytes
        reach = {kind: fanout_registers(end[kind]) for kind in ("pad", "keep") if end[kind] is not None}
        if len(reach) == 2:
            local = min(reach, key=lambda kind: (reach[kind], kind))
            wide = "keep" if local == "pad" else "pad"
            if reach[wide] > LOCAL_REGISTERS:
                end["wide_" + wide] = end[wide]
                end[wide] = None
        say(f"  {end['name']}: pad {name_of(end['pad']) if end['pad'] is not None else '-'}, "
            f"keep {name_of(end['keep']) if end['keep'] is not None else '-'} "
            f"(registers reached: {', '.join(f'{kind} {count}' for kind, count in sorted(reach.items()))})")

    # Take the spares, nearest group first, with the fewest cells
    free = {group: dict(entry["cells"]) for group, entry in groups.items()}
    for entry in free.values():
        for kind in [kind for kind in entry if kind.startswith("tie") or kind == "flop"]:
            del entry[kind]

    def with_derived(recipe, end):
        if end["derive"] is None:
            return recipe
        kind, _, _, made = end["derive"]
        return [(made, kind, {"A": "first", "B": "second"})] + recipe

    def fit(free, group, recipe, sources):
        chosen = {}
        for step, kind, pins in recipe:
            if any(value in ("pad", "keep") and value not in chosen and sources.get(value) is None
                   for value in pins.values()):
                return None
            cell_kind = None
            for candidate in KIND_CELLS[kind]:
                if candidate in free[group] and candidate not in chosen.values():
                    cell_kind = candidate
                    break
            if cell_kind is None:
                return None
            chosen[step] = cell_kind
        return chosen

    # A pad or keep net that many registers read is taken only by a group beside its driver,
    # where the new branch is short
    def local_sources(end, group):
        sources = {"pad": end["pad"], "keep": end["keep"]}
        for kind in ("pad", "keep"):
            wide = end.get("wide_" + kind)
            if sources[kind] is None and wide is not None and \
                    distance(groups[group]["centre"], driver_place(wide) or (1e9, 1e9)) <= LOCAL_REACH_UM:
                sources[kind] = wide
        if end["derive"] is not None:
            sources[end["derive"][3]] = "derived"
        return sources

    # Give each select, in the order given, the nearest group that can still build it
    def allocate(order, skips=None):
        free = {group: dict(cells) for group, cells in spare_free.items()}
        selects = []
        for end in order:
            placed = None
            skip = skips.get(end["name"], 0) if skips else 0
            recipes = RECIPES if end["y0"] is not None else POSITIVE_RECIPES
            for group in sorted(groups, key=lambda g: (distance(groups[g]["centre"], end["place"]), g)):
                if crosses_macro(groups[group]["centre"], end["place"], boxes):
                    continue
                sources = dict(local_sources(end, group))
                for label, recipe in recipes:
                    recipe = with_derived(recipe, end)
                    chosen = fit(free, group, recipe, sources)
                    if chosen is not None:
                        placed = (group, label, recipe, chosen)
                        break
                if placed and skip > 0:
                    skip -= 1
                    placed = None
                    continue
                if placed:
                    break
            if placed is None:
                return None, None, None
            group, label, recipe, chosen = placed
            for cell_kind in chosen.values():
                del free[group][cell_kind]
            selects.append({"end": end, "group": group, "label": label, "recipe": recipe, "chosen": chosen,
                            "sources": local_sources(end, group)})
        reach = [distance(groups[select["group"]]["centre"], select["end"]["place"]) for select in selects]
        left = [predicted_slack(select) for select in selects]
        return selects, free, (-round(min(left), 3), round(sum(reach), 3))

    # Setup slack that a select leaves on its D pin, estimated from the base's slack
    # A select costs a gate for each cell between the data and the D pin, and its paths run
    # to the group and back, longer where they cross the output buffer to the groups west
    # of it. The figures are the worst losses seen in the first ECO trials on release 1.3's
    # layout at SS.
    def data_depth(recipe):
        depth = {"Y0": 0, "D": 0}
        for step, _, pins in recipe:
            inputs = [depth[value] for value in pins.values() if value in depth]
            if inputs:
                depth[step] = max(inputs) + 1
        return depth["out"]

    def predicted_slack(select):
        centre = groups[select["group"]]["centre"]
        reach = distance(centre, select["end"]["place"])
        across = abs(centre[0] - select["end"]["place"][0]) > ACROSS_UM
        wire = WIRE_PS_PER_UM * reach * (ACROSS_FACTOR if across else 1.0)
        return select["end"]["slack"] - GATE_PS * data_depth(select["recipe"]) - wire

    # Try the ends with the least slack first, then in shuffled orders in which some ends
    # pass over the nearest groups that could build them, and keep the allocation whose
    # worst select leaves the most slack
    spare_free = free
    order = sorted(ends, key=lambda end: (end["slack"], end["name"]))
    selects, free, cost = allocate(order)
    shuffler = random.Random(args.seed)
    for _ in range(args.orders):
        trial = list(order)
        shuffler.shuffle(trial)
        skips = {end["name"]: shuffler.choice((0, 0, 0, 0, 1, 1, 2)) for end in trial}
        trial_selects, trial_free, trial_cost = allocate(trial, skips)
        if trial_selects is not None and (selects is None or trial_cost < cost):
            selects, free, cost = trial_selects, trial_free, trial_cost
    if selects is None:
        sys.exit("spare_changes: FAIL: the spare groups cannot build every select")
    say(f"allocation: least estimated slack {-cost[0]:+.1f} ps, total reach {cost[1]:.1f} um, "
        f"best of {args.orders + 1} orders")

    # Feed the format to the selects from one spare of each polarity, nearest their centre
    needed = sorted({value for select in selects for _, _, pins in select["recipe"] for value in pins.values()
                     if value in ("format", "format_n")})
    centre_points = [select["end"]["place"] for select in selects]
    centre = (sum(p[0] for p in centre_points) / len(centre_points), sum(p[1] for p in centre_points) / len(centre_points))
    # The feed: a chain of spare buffers from the nearest base net of one polarity, the first
    # beside its driver, so that neither the base net nor a spare drives more than a span of
    # wire, and one spare inverter at its end for the other polarity. The source is a net
    # whose base wires stay on the ECO's layers, because a touched net is routed again whole.
    high = net_layers(args.def_file, [name_of(bit) for bit in format_nets + format_n_nets], args.max_layer)
    sources = [(polarity, bit) for polarity, nets in (("format", format_nets), ("format_n", format_n_nets))
               for bit in nets if name_of(bit) not in high]
    if not sources:
        sys.exit(f"spare_changes: FAIL: every net carrying the format has wires above {args.max_layer}")
    primary, source_bit = sorted(sources, key=lambda item: (distance(driver_place(item[1]) or (1e9, 1e9), centre),
                                                             item[0], name_of(item[1])))[0]
    start = driver_place(source_bit)
    span = distance(start, centre)
    stages = math.ceil(span / FEED_SPAN_UM) if span > FEED_SPAN_UM else 0
    points = [(start[0] + (centre[0] - start[0]) * k / stages, start[1] + (centre[1] - start[1]) * k / stages)
              for k in range(stages + 1)] if stages else [centre]
    chain = []
    for point in points:
        group = next((g for g in sorted(groups, key=lambda g: (distance(groups[g]["centre"], point), g))
                      if any(k in free[g] for k in KIND_CELLS["buf"])), None)
        if group is None:
            sys.exit(f"spare_changes: FAIL: no spare buffer can feed the {primary} net")
        kind = next(k for k in KIND_CELLS["buf"] if k in free[group])
        del free[group][kind]
        chain.append((group, kind))
    other = "format_n" if primary == "format" else "format"
    inverter = None
    if other in needed:
        group = next((g for g in sorted(groups, key=lambda g: (distance(groups[g]["centre"], centre), g))
                      if any(k in free[g] for k in KIND_CELLS["inverter"])), None)
        if group is None:
            sys.exit(f"spare_changes: FAIL: no spare inverter can feed the {other} net")
        kind = next(k for k in KIND_CELLS["inverter"] if k in free[group])
        del free[group][kind]
        inverter = (group, kind)

    # Net names and the change lines
    lines_net, lines_spare, lines_move, notes = [], [], [], []
    tie_low = {}
    for group, entry in groups.items():
        tie = entry["cells"].get("tielo")
        if tie:
            bits = base["cells"][tie[0]]["pins"].get("L")
            tie_low[group] = name_of(bits[0]) if bits else None
    feed_nets = {}
    feed_values = {}
    net_in = name_of(source_bit)
    value = base_sim.value(source_bit)
    for index, (group, kind) in enumerate(chain):
        instance, master = groups[group]["cells"][kind][:2]
        net = f"{args.prefix}{primary}" if index == len(chain) - 1 else f"{args.prefix}{primary}_{index}"
        lines_net.append(f"net {net}")
        lines_spare.append(f"spare {instance} {master} A={net_in} Y={net}")
        value = FUNCTIONS[function_name(master)]({"A": value}, mask) & mask
        where = groups[group]["centre"]
        notes.append(f"# {primary} feed {index + 1} of {len(chain)}: {instance} ({master}) in group {group} "
                     f"at {where[0]:.2f} {where[1]:.2f} um, from {net_in}")
        net_in = net
    feed_nets[primary] = net_in
    feed_values[primary] = value
    if inverter is not None:
        group, kind = inverter
        instance, master = groups[group]["cells"][kind][:2]
        net = f"{args.prefix}{other}"
        lines_net.append(f"net {net}")
        lines_spare.append(f"spare {instance} {master} A={net_in} Y={net}")
        function = function_name(master)
        feed_values[other] = FUNCTIONS[function]({"A": value, "B": mask if TIE_LEVEL[function] else 0}, mask) & mask
        feed_nets[other] = net
        where = groups[group]["centre"]
        notes.append(f"# {other} feed: {instance} ({master}) in group {group} at {where[0]:.2f} {where[1]:.2f} um, "
                     f"from {net_in}")
    for polarity in feed_values:
        expected = format_value if polarity == "format" else mask ^ format_value
        if feed_values[polarity] != expected:
            sys.exit(f"spare_changes: FAIL: the {polarity} feed is wrong")

    bit_of_name = {name: bit for bit, name in base["names"].items()}
    for select in sorted(selects, key=lambda s: s["end"]["name"]):
        end = select["end"]
        group = select["group"]
        bit = re.search(r"\[(\d+)\]", end["name"]).group(1)
        outputs = {}
        values_of = {"D": end["old"], "format": feed_values.get("format"),
                     "format_n": feed_values.get("format_n"), "tielo": 0}
        nets_of = {"D": name_of(end["d"]), "format": feed_nets.get("format"), "format_n": feed_nets.get("format_n"),
                   "tielo": tie_low.get(group)}
        if end["y0"] is not None:
            values_of["Y0"] = base_sim.value(end["y0"])
            nets_of["Y0"] = name_of(end["y0"])
        for kind in ("pad", "keep"):
            if select["sources"][kind] not in (None, "derived"):
                values_of[kind] = base_sim.value(select["sources"][kind])
                nets_of[kind] = name_of(select["sources"][kind])
        if end["derive"] is not None:
            for label, source_bit in zip(("first", "second"), end["derive"][1:3]):
                values_of[label] = base_sim.value(source_bit)
                nets_of[label] = name_of(source_bit)
        cells = []

        # Buffer each base net that a far select reads beside its driver, so that the base
        # net gets a short branch and a spare buffer drives the long wire to the group
        if distance(groups[group]["centre"], end["place"]) > REPEAT_REACH_UM:
            read = {value for _, _, pins in select["recipe"] for value in pins.values()}
            for source in sorted(read & {"Y0", "D", "pad", "keep", "first", "second"}):
                if source not in nets_of or source in [step for step, _, _ in select["recipe"]]:
                    continue
                driver = base_sim.driver.get(bit_of_name.get(nets_of[source]))
                where = places.get(driver[0], end["place"]) if driver and driver[0] else end["place"]
                near = next((g for g in sorted(groups, key=lambda g: (distance(groups[g]["centre"], where), g))
                             if any(k in free[g] for k in KIND_CELLS["buf"])
                             and not crosses_macro(groups[g]["centre"], where, boxes)), None)
                if near is None:
                    sys.exit(f"spare_changes: FAIL: no spare buffer for the {source} net of {end['name']}")
                buffer_kind = next(k for k in KIND_CELLS["buf"] if k in free[near])
                del free[near][buffer_kind]
                instance, master = groups[near]["cells"][buffer_kind][:2]
                net = f"{args.prefix}{source.lower()}{bit}_buffered"
                lines_net.append(f"net {net}")
                lines_spare.append(f"spare {instance} {master} A={nets_of[source]} Y={net}")
                cells.append(instance)
                nets_of[source] = net
        for step, kind, pins in select["recipe"]:
            cell_kind = select["chosen"][step]
            instance, master = groups[group]["cells"][cell_kind][:2]
            function = function_name(master)
            pin_map = dict(pins)
            if kind == "inverter":
                pin_map = {"A": pins["A"]}
            inputs = {}
            connections = []
            for pin, source in pin_map.items():
                if source in outputs:
                    inputs[pin] = outputs[source][0]
                    connections.append(f"{pin}={outputs[source][1]}")
                else:
                    if nets_of.get(source) is None:
                        sys.exit(f"spare_changes: FAIL: no net for {source} at group {group}")
                    inputs[pin] = values_of[source]
                    connections.append(f"{pin}={nets_of[source]}")
            for pin in ("A", "B", "A1", "A2", "B1", "B2"):
                if pin not in inputs and pin in {"INV": "A", "BUF": "A", "NAND2": "AB", "NOR2": "AB"}.get(function, "A1A2B1B2" if function == "AO22" else "A1A2B"):
                    inputs[pin] = mask if TIE_LEVEL[function] else 0
            value = FUNCTIONS[function](inputs, mask) & mask
            net = f"{args.prefix}d{bit}" if step == "out" else f"{args.prefix}{step.lower()}{bit}"
            outputs[step] = (value, net)
            lines_net.append(f"net {net}")
            connections.append(f"Y={net}")
            cells.append(instance)
            lines_spare.append(f"spare {instance} {master} {' '.join(connections)}")
        if outputs["out"][0] != end["new"]:
            sys.exit(f"spare_changes: FAIL: the select of {end['name']} does not give the reference's D")
        lines_move.append(f"move {end['name']} D {outputs['out'][1]}")
        where = groups[group]["centre"]
        old_driver = (f"old driver {end['driver']} ({end['driver_master']}) left with its output open"
                      if end["y0"] is not None else
                      f"old driver {end['driver']} ({end['driver_master']}) now drives the select")
        notes.append(f"# bit {bit}: {end['name']} at {end['place'][0]:.2f} {end['place'][1]:.2f} um, group {group} "
                     f"at {where[0]:.2f} {where[1]:.2f} um, {distance(where, end['place']):.1f} um away, "
                     f"{select['label']} ({', '.join(cells)}); base slack {end['slack']:+.1f} ps, "
                     f"estimated {predicted_slack(select):+.1f} ps; {old_driver}")

    used = sum(1 for line in lines_spare)
    by_group = {}
    for line in lines_spare:
        group = int(re.match(r"spare spare_g(\d+)_", line).group(1))
        by_group[group] = by_group.get(group, 0) + 1
    lines = [
        "# Metal-only ECO change list, written by scripts/spare_changes.py (make eco-changes); do not edit",
        f"# base {os.path.relpath(args.base)} md5 {md5(args.base)}",
        f"# reference {os.path.relpath(args.reference)} md5 {md5(args.reference)}",
        f"# {len(changed)} registers differ, {args.vectors} random vectors, seed {args.seed}; "
        f"format register {format_register}",
        f"# {used} spare cells used: " + ", ".join(f"group {g} {n}" for g, n in sorted(by_group.items())),
        "#",
        "# net NAME                          a new net",
        "# spare INSTANCE MASTER PIN=NET...  a spare put to use; inputs not listed stay on their tie cell",
        "# move CELL PIN NET                 a base cell's pin onto another net",
        "#",
    ] + notes + lines_net + lines_spare + lines_move
    text = "\n".join(lines) + "\n"
    say(f"{used} spare cells in {len(by_group)} groups, {len(lines_net)} new nets, {len(lines_move)} pin moves")
    for note in notes:
        say(note[2:])
    if args.check:
        with open(args.output) as stream:
            if stream.read() != text:
                sys.exit(f"spare_changes: FAIL: {args.output} differs from what the netlists give")
        say(f"{args.output} is up to date")
        return
    with open(args.output, "w") as stream:
        stream.write(text)
    say(f"wrote {args.output}")


def say(text):
    print(f"spare_changes: {text}", flush=True)


if __name__ == "__main__":
    main()
