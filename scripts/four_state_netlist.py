#!/usr/bin/env python3
# Four-state run of a netlist after reset

import argparse
import fnmatch
import glob
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import Counter

CONTROL_OUTPUTS = [
    "m_axi_arvalid",
    "m_axi_rready",
    "m_axis_tvalid",
    "m_axis_tlast",
    "m_axis_tkeep",
    "m_axis_tuser",
    "apb_pready",
    "apb_pslverr",
    "irq",
    "scan_out",
]
DATA_OUTPUTS = [
    "m_axi_araddr",
    "m_axi_arlen",
    "m_axi_arsize",
    "m_axi_arburst",
    "m_axis_tdata",
    "apb_prdata",
    "pt_out_valid",
    "pt_out_ctrl",
    "pt_out_data",
]
HARNESS_TOP = "four_state_netlist_tb"
CELL_TOP = "icg_cell_tb"
TESTED_GATES = {f"ICGx{size}_ASAP7_75t_R" for size in range(1, 6)}
CLOCK_PORTS = ("core_clk", "pclk")
TIMEOUT_SECONDS = 600
SHOWN = 12
VT_NAMES = ("R", "L", "SL")
NOT_RESET = "unknown in the RTL run too, which neither resets it nor has loaded a known value since"

# Cells of the clock tree, which pass the clock on from pin A
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"^(INV|CKINV)")

# Netlist and model text
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
OUTPUT_DECLARATION = re.compile(r"^\s*output\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
ANSI_OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")

# Flop outputs and the clock gates' latch in the kit's sequential models
FLOP_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:Q|QN),)", re.M)
GATE_LATCH = re.compile(r"altos_latch\s*\(int_fwire_IQ,\s*notifier,\s*int_fwire_clk,\s*int_fwire_test\)")

FAULTS = {
    "gate-enable-x": "the enable of one clock gate left undriven",
    "reset-cut": "one gated register fed back from its own output, so that its reset never loads",
    "icg-no-latch": "the clock gate cells modelled without their latch",
}


def say(message):
    print(f"four_state_netlist: {message}", flush=True)


def give_up(message):
    say(f"FAIL: {message}")
    print("FAIL: four-state run of the netlist not completed")
    sys.exit(2)


def plain_name(name):
    return name.strip().lstrip("\\") if name else "-"


def unknown(value):
    return value not in "01"


def cycles(count):
    return f"{count} cycle" if count == 1 else f"{count} cycles"


def reference(name):
    """An instance or net name as it must stand inside a hierarchical reference."""
    return name + " " if name.startswith("\\") else name


def write_cell_models(kit_dir, out_dir, fault):
    """Copy the kit's models once for each threshold voltage, with a delay on every flop output."""
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not sources:
        give_up(f"no cell models in {kit_dir}")
    os.makedirs(out_dir, exist_ok=True)
    written = []
    delayed = latches = 0
    note = ", clock gates without their latch" if fault == "icg-no-latch" else ""
    for source in sources:
        text = open(source).read()

        # Delay flop outputs by 10 ps, because without specify blocks the clock reaches
        # gated and buffered flops some delta cycles late and can race their data.
        text, count = FLOP_OUTPUT.subn(r"\1#0.01 \2", text)
        delayed += count
        if fault == "icg-no-latch":
            text, count = GATE_LATCH.subn("buf (int_fwire_IQ, int_fwire_test)", text)
            latches += count
        for vt in VT_NAMES:
            path = os.path.join(out_dir, f"{os.path.basename(source)[:-2]}_{vt}.v")
            with open(path, "w") as stream:
                stream.write(f"// Written by scripts/four_state_netlist.py from {source}: cells renamed for the "
                             f"{vt} threshold voltage, flop outputs delayed by 10 ps{note}\n")
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(path)
    if delayed == 0:
        give_up(f"no flop outputs found to delay in {kit_dir}")
    if fault == "icg-no-latch":
        if latches == 0:
            give_up("cannot apply fault icg-no-latch: no clock gate latch in the models")
        say(f"fault icg-no-latch: the latch of {latches} clock gate models replaced by a buffer")
    say(f"cell models: {len(sources)} kit files for {len(VT_NAMES)} threshold voltages in {out_dir}")

    # Add the empty tap, fill and decap modules, for netlists that keep those cells
    stubs = os.path.join(kit_dir, "empty.v")
    return written + ([stubs] if os.path.isfile(stubs) else [])


def read_outputs(cell_models, macros):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in cell_models:
        for name, _, body in MODULE.findall(open(path).read()):
            pins = set()
            for group in OUTPUT_DECLARATION.findall(body):
                pins.update(word for word in re.split(r"[\s,]+", group) if word)
            outputs[name] = pins
    for path in macros:
        header = re.search(r"module\s+(\w+)\s*\((.*?)\);", open(path).read(), re.S)
        if header:
            outputs[header.group(1)] = set(ANSI_OUTPUT.findall(header.group(2)))
    return outputs


def read_netlist(path, outputs):
    """Instances with their pins, and the driver of every net."""
    text = open(path).read()
    module = MODULE.search(text)
    if not module:
        give_up(f"no module in {path}")
    body = module.group(3)
    if re.search(r"^\s*assign\b", body, re.M):
        give_up(f"{path} holds assign statements, which the clock trace does not follow")
    instances, drivers = {}, {}
    for cell, name, pin_text in INSTANCE.findall(body):
        pins = {pin: net.strip() for pin, net in PIN.findall(pin_text)}
        if cell not in outputs:
            give_up(f"no model of cell {cell} (instance {plain_name(name)})")
        instances[name] = (cell, pins)
        for pin in outputs[cell]:
            if pins.get(pin):
                drivers[pins[pin]] = (name, pin)
    return text, instances, drivers


def read_registers(path):
    """Register record of synthesis: RTL bit, output pin and polarity of each kept register."""
    registers = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[4] not in ("inverted", "same", "-"):
                give_up(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            source, fate, instance, pin, polarity, _ = fields
            if fate == "kept":
                registers[instance] = (source, pin, polarity == "inverted")
    return registers


def trace_clock(net, instances, drivers):
    """Follow a clock net back through the tree to a port or a clock gate."""
    inversions = 0
    for _ in range(200):
        if net in CLOCK_PORTS:
            return "port", net, inversions
        if net not in drivers:
            return "open net", net, inversions
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("ICG") and pin == "GCLK":
            return "gate", name, inversions
        if not TREE_CELL.match(cell) or "A" not in pins:
            return "logic cell", name, inversions
        inversions += bool(INVERTING.match(cell))
        net = pins["A"]
    return "loop at", net, inversions


class Design:
    """Registers and clock gates of the netlist, each register with its gate and RTL bit."""

    def __init__(self, instances, drivers, outputs, registers, failures, spares=None):
        self.gates = sorted(name for name, (cell, pins) in instances.items() if cell.startswith("ICG"))
        self.flops = sorted(name for name, (cell, pins) in instances.items()
                            if "CLK" in pins and not cell.startswith("ICG") and outputs[cell] & {"Q", "QN"})
        self.cells = {name: instances[name][0] for name in self.gates}

        # Trace each gate's clock to its parent gate or a port
        self.parent, self.depth = {}, {}
        for name in self.gates:
            kind, source, _ = trace_clock(instances[name][1].get("CLK", ""), instances, drivers)
            if kind not in ("port", "gate"):
                failures.append(f"clock gate {plain_name(name)} takes its clock from {kind} {plain_name(source)}")
            self.parent[name] = source if kind == "gate" else None
        for name in self.gates:
            depth, parent = 1, self.parent[name]
            while parent and depth <= len(self.gates):
                depth, parent = depth + 1, self.parent[parent]
            self.depth[name] = depth

        # Trace each register's clock, and find its RTL bit in the record
        self.gate, self.pin, self.source, self.inverted = [], [], [], []
        self.inverted_clocks = 0
        for name in self.flops:
            cell, pins = instances[name]
            kind, source, inversions = trace_clock(pins["CLK"], instances, drivers)
            if kind not in ("port", "gate"):
                failures.append(f"register {plain_name(name)} takes its clock from {kind} {plain_name(source)}")
            self.inverted_clocks += inversions % 2
            self.gate.append(source if kind == "gate" else None)
            record = registers.get(plain_name(name))
            pin = record[1] if record else ("QN" if "QN" in outputs[cell] else "Q")
            if pin not in outputs[cell]:
                give_up(f"the register record names pin {pin} of {plain_name(name)}, a {cell}")
            self.pin.append(pin)
            self.source.append(record[0] if record else None)
            self.inverted.append(record[2] if record else False)
        self.gated = [index for index, gate in enumerate(self.gate) if gate]
        self.behind = Counter(self.gate[index] for index in self.gated)

        # Every register of the netlist must be in the record, and the reverse
        # The layout's spare flops have no RTL bit, so they are left out of the record.
        self.spares = [name for name, source in zip(self.flops, self.source)
                       if source is None and spares and fnmatch.fnmatchcase(plain_name(name), spares)]
        unrecorded = [plain_name(name) for name, source in zip(self.flops, self.source)
                      if source is None and name not in self.spares]
        absent = sorted(set(registers) - {plain_name(name) for name in self.flops})
        if unrecorded:
            failures.append(f"{len(unrecorded)} registers of the netlist are not in the register record, "
                            f"such as {unrecorded[0]}")
        if absent:
            failures.append(f"{len(absent)} kept registers of the record are not in the netlist, such as {absent[0]}")

    def describe(self):
        if self.spares:
            say(f"{len(self.spares)} spare registers of the layout, outside the record, such as {plain_name(self.spares[0])}")
        say(f"{len(self.flops)} registers; {len(self.gates)} clock gates, "
            f"{max(self.depth.values(), default=0)} deep at most, with {len(self.gated)} registers behind them")
        for depth in sorted(set(self.depth.values())):
            members = [name for name in self.gates if self.depth[name] == depth]
            say(f"  gate depth {depth}: {len(members)} gates, {sum(self.behind[name] for name in members)} "
                f"registers, such as {plain_name(members[0])}")
        if self.inverted_clocks:
            say(f"  {self.inverted_clocks} registers take an inverted clock")


def write_probes(path, flop_refs, gate_refs):
    """Write the probe module: a bit for each register, and a gated clock and an enable for each gate."""
    width = max(len(gate_refs), 1)
    with open(path, "w") as stream:
        stream.write("// Written by scripts/four_state_netlist.py: registers and clock gates of one run\n\n")
        stream.write("module four_state_probes;\n\n")
        stream.write(f"  wire [{len(flop_refs) - 1}:0] flops;\n")
        stream.write(f"  wire [{width - 1}:0] gates;\n")
        stream.write(f"  wire [{width - 1}:0] enables;\n\n")
        for index, ref in enumerate(flop_refs):
            stream.write(f"  assign flops[{index}] = {ref or chr(39) + 'bz'};\n")
        if not gate_refs:
            stream.write("  assign gates = 1'b0;\n  assign enables = 1'b0;\n")
        for index, ref in enumerate(gate_refs):
            stream.write(f"  assign gates[{index}] = {ref}.GCLK;\n")
            stream.write(f"  assign enables[{index}] = {ref}.ENA;\n")
        stream.write("\nendmodule\n")


def run_simulator(template, sources, top, work, label):
    file_list = os.path.join(work, f"{label}.f")
    with open(file_list, "w") as stream:
        stream.writelines(os.path.abspath(path) + "\n" for path in sources)
    command = [word.replace("{sources}", file_list).replace("{top}", top) for word in shlex.split(template)]
    log_path = os.path.join(work, f"{label}.log")
    say(f"{label}: running {' '.join(command[:8])}{' ...' if len(command) > 8 else ''}")
    start = time.monotonic()
    lines = []
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
            watchdog = threading.Timer(TIMEOUT_SECONDS, process.kill)
            watchdog.start()
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith("RUN "):
                    say(f"{label}: {line[4:].strip()}")
            status = process.wait()
            watchdog.cancel()
    except OSError as error:
        give_up(f"{label}: the simulator did not start: {error}")
    elapsed = time.monotonic() - start
    say(f"{label}: simulator exit {status} after {elapsed:.1f} s, log {log_path}")
    if elapsed >= TIMEOUT_SECONDS:
        give_up(f"{label}: the simulation was stopped after {TIMEOUT_SECONDS} s")
    if status != 0 or not any(line.startswith("RUN done") for line in lines):
        for line in [line for line in lines if "error" in line.lower()][:5]:
            say(f"{label}:   {line[:200]}")
        give_up(f"{label}: the simulation did not run to its end (exit {status})")
    return lines, elapsed


def parse_run(lines, flop_count, gate_count, label):
    """Samples of a run by cycle: phase, outputs, registers, gated clocks and gate enables."""
    samples = {}
    widths = {"FLOPS": flop_count, "GATES": max(gate_count, 1), "ENABLES": max(gate_count, 1)}
    for line in lines:
        kind = line.split(" ", 1)[0]
        if kind != "SAMPLE" and kind not in widths:
            continue
        words = line.split()
        if len(words) < 4 or not words[2].isdigit():
            give_up(f"{label}: unparsed line {line[:120]!r}")
        phase, cycle = words[1], int(words[2])
        sample = samples.setdefault(cycle, {"phase": phase})
        if sample["phase"] != phase:
            give_up(f"{label}: cycle {cycle} printed in two phases")
        if kind == "SAMPLE":
            values = {}
            for word in words[3:]:
                name, _, value = word.partition("=")
                if not value or re.search(r"[^01xXzZ]", value):
                    give_up(f"{label}: unparsed field {word[:60]!r} in cycle {cycle}")
                values[name] = value.lower()[::-1]
            sample["outputs"] = values
        else:
            bits = words[3].lower()
            if len(words) != 4 or len(bits) != widths[kind] or re.search(r"[^01xz]", bits):
                give_up(f"{label}: {kind} line of cycle {cycle} holds {len(bits)} bits, not {widths[kind]}")
            sample[kind.lower()] = bits[::-1]
    for cycle, sample in samples.items():
        missing = [key for key in ("outputs", "flops", "gates", "enables") if key not in sample]
        if missing:
            give_up(f"{label}: cycle {cycle} lacks {', '.join(missing)}")
    return samples


def choose_target(fault, design, rtl_known):
    """Instance for a netlist fault: a first-level gate with the fewest known registers behind it,
    or a known register behind the deepest gate."""
    if fault == "gate-enable-x":
        counted = Counter(design.gate[index] for index in rtl_known if design.gate[index])
        choices = [name for name in design.gates if design.depth[name] == 1 and counted[name]]
        if not choices:
            give_up("cannot apply fault gate-enable-x: no gate on a clock port with a known register behind it")
        return min(choices, key=lambda name: (counted[name], name))
    choices = [index for index in rtl_known if design.gate[index]]
    if not choices:
        give_up("cannot apply fault reset-cut: no gated register known in the RTL run")
    deepest = max(design.depth[design.gate[index]] for index in choices)
    return design.flops[min(index for index in choices if design.depth[design.gate[index]] == deepest)]


def apply_netlist_fault(text, fault, target, instances, out_path):
    """Write a copy of the netlist with one known fault."""
    cell, pins = instances[target]
    start = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(target) + r"\s*\(", text, re.M)
    if not start:
        give_up(f"cannot find {plain_name(target)} in the netlist text")
    end = text.index(";", start.end())
    body = text[start.end():end]
    if fault == "gate-enable-x":
        body, count = re.subn(r"\.ENA\(\s*(\\\S+|[^()\s]*)\s*\)", ".ENA(four_state_fault_open)", body)
        extra = " wire four_state_fault_open;\n"
    else:
        body, count = re.subn(r"\.D\(\s*(\\\S+|[^()\s]*)\s*\)", ".D(four_state_fault_hold)", body)
        extra = (" wire four_state_fault_hold;\n"
                 f" INVx1_ASAP7_75t_R four_state_fault_inv (.A({reference(pins['QN'])}), .Y(four_state_fault_hold));\n")
    if count != 1:
        give_up(f"cannot apply fault {fault} to {plain_name(target)}")
    text = text[:start.end()] + body + text[end:]
    position = text.rindex("endmodule")
    text = text[:position] + extra + text[position:]
    with open(out_path, "w") as stream:
        stream.write(text)
    say(f"fault {fault}: {FAULTS[fault]}, {plain_name(target)}, in {out_path}")


def check_gates(design, netlist, reset, run, failures):
    """Gated clocks and enables must be known once released; give when the clocks settled in reset."""
    unknown_gates = {"clock": [], "enable": []}
    last_unknown = Counter()
    for index, name in enumerate(design.gates):
        seen = [cycle for cycle in reset if unknown(netlist[cycle]["gates"][index])]
        last_unknown[seen[-1] if seen else None] += 1
        for what, key in (("clock", "gates"), ("enable", "enables")):
            bad = [cycle for cycle in run if unknown(netlist[cycle][key][index])]
            if bad:
                unknown_gates[what].append((name, f"{plain_name(name)} in {cycles(len(bad))}, first in cycle "
                                                  f"{bad[0]}, {design.behind[name]} registers behind it"))
    if design.gates:
        latest = max((cycle for cycle in last_unknown if cycle is not None), default=-1)
        say(f"gated clocks known from reset cycle {latest + 1} on ({last_unknown[None]} of {len(design.gates)} "
            f"known throughout)")
        for label, cycle in (("last cycle of reset", reset[-1]), ("first cycle after release", run[0]),
                             ("last cycle", run[-1])):
            values = Counter(netlist[cycle]["gates"])
            say(f"gates in the {label} ({cycle}): {values['1']} open, {values['0']} closed, "
                f"{len(design.gates) - values['1'] - values['0']} unknown")
    for what, found in unknown_gates.items():
        for _, line in found[:SHOWN]:
            say(f"  gate {what} unknown after release: {line}")
        if found:
            failures.append(f"{len(found)} gates with their {what} unknown after release, such as {found[0][1]}")
    return {name for found in unknown_gates.values() for name, _ in found}


def compare_registers(design, rtl, netlist, run, failures):
    """Every register that the RTL knows must be known and equal in the netlist."""
    lost, differ = {}, {}
    for cycle in run:
        expected_bits, seen_bits = rtl[cycle]["flops"], netlist[cycle]["flops"]
        for index in range(len(design.flops)):
            expected, seen = expected_bits[index], seen_bits[index]
            if not design.source[index] or unknown(expected):
                continue
            if unknown(seen):
                lost.setdefault(index, cycle)
            elif (seen == "1") != ((expected == "1") != design.inverted[index]):
                differ.setdefault(index, cycle)
    for title, found in (("unknown in the netlist and known in the RTL", lost),
                         ("known in both and different from the RTL", differ)):
        shown = sorted(found, key=lambda index: (found[index], design.flops[index]))[:SHOWN]
        for index in shown:
            say(f"  {title}: {plain_name(design.flops[index])} ({design.source[index]}) from cycle {found[index]}, "
                f"behind {plain_name(design.gate[index]) if design.gate[index] else 'no gate'}")
        if found:
            failures.append(f"{len(found)} registers {title}, {len(found) - len(shown)} more than shown")
    return set(lost) | set(differ)


def list_unknown(design, rtl, netlist, end, listing, netlist_path):
    """Write every register that is unknown at the end of the run, with its gate and reason."""
    rows = []
    for index, name in enumerate(design.flops):
        if not unknown(netlist[end]["flops"][index]):
            continue
        if not design.source[index]:
            reason = "a spare flop of the layout" if name in design.spares else "not in the register record"
        elif unknown(rtl[end]["flops"][index]):
            reason = NOT_RESET
        else:
            reason = "known in the RTL run"
        rows.append((plain_name(name), design.source[index] or "-", plain_name(design.gate[index]), reason))
    with open(listing, "w") as stream:
        stream.write(f"# Written by scripts/four_state_netlist.py: registers of {netlist_path} unknown in "
                     f"cycle {end}, the last of the run\n")
        stream.write("instance\tregister\tgate\treason\n")
        stream.writelines("\t".join(row) + "\n" for row in rows)
    gated = set(design.gated)
    for title, members in (("behind a gate", gated), ("on a clock port", set(range(len(design.flops))) - gated)):
        known = sum(1 for index in members if not unknown(netlist[end]["flops"][index]))
        say(f"registers {title}: {known} of {len(members)} known in cycle {end}")
    for (is_gated, reason), count in sorted(Counter((gate != "-", reason) for _, _, gate, reason in rows).items()):
        say(f"  unknown {'behind a gate' if is_gated else 'on a clock port'}: {count} bits, {reason}")
    units = Counter(register.split(".")[0] for _, register, gate, _ in rows if gate != "-")
    if units:
        say("  unknown bits behind a gate by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    say(f"  every unknown register with its gate and reason: {listing}")
    return len(rows)


def check_outputs(rtl, netlist, run, failures):
    """Control outputs must be known; every output bit that the RTL knows must be known and equal."""
    end = run[-1]
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        if name not in netlist[end]["outputs"] or name not in rtl[end]["outputs"]:
            give_up(f"the harness does not print {name}")
        lost, differ, unknown_cycles = set(), set(), 0
        for cycle in run:
            seen, expected = netlist[cycle]["outputs"][name], rtl[cycle]["outputs"][name]
            unknown_cycles += any(unknown(bit) for bit in seen)
            for bit, (mine, theirs) in enumerate(zip(seen, expected)):
                if not unknown(theirs) and unknown(mine):
                    lost.add(bit)
                elif not unknown(theirs) and mine != theirs:
                    differ.add(bit)
        if lost:
            failures.append(f"{name} bits {sorted(lost)[:8]} unknown in the netlist and known in the RTL")
        if differ:
            failures.append(f"{name} bits {sorted(differ)[:8]} differ from the RTL")
        if name in CONTROL_OUTPUTS:
            if unknown_cycles:
                failures.append(f"{name} unknown in {cycles(unknown_cycles)} after release")
            else:
                say(f"  ok: {name} known in all {len(run)} cycles")
        elif not lost:
            bits = sum(1 for bit in netlist[end]["outputs"][name] if unknown(bit))
            say(f"  data {name:13s} unknown in {unknown_cycles} of {len(run)} cycles, {bits} bits at the end, "
                f"each unknown in the RTL too")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a netlist after reset, against the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register record of the synthesis that made the netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--rtl-cells", nargs="+", default=sorted(glob.glob("model/cells/*.sv")),
                        help="cell models that the RTL instantiates")
    parser.add_argument("--harness", default="tests/four_state/four_state_netlist_tb.sv")
    parser.add_argument("--cell-harness", default="tests/four_state/icg_cell_tb.sv")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; {sources} stands for a file list, {top} for the top module")
    parser.add_argument("--work", default="build/sim/four_state_netlist")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run with this known fault")
    parser.add_argument("--spares", help="pattern of the layout's spare flops, which the RTL lacks")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.monotonic()
    failures = []

    # Read the netlist, its cells and its register record
    rtl_files = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    inputs = [args.netlist, args.registers, args.harness, args.cell_harness] + args.macros + args.rtl_cells
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing or not rtl_files:
        give_up(f"missing inputs: {missing or args.rtl}")
    cell_models = write_cell_models(args.cells, os.path.join(work, "cells"), args.fault)
    outputs = read_outputs(cell_models, args.macros)
    text, instances, drivers = read_netlist(args.netlist, outputs)
    registers = read_registers(args.registers)
    say(f"netlist {args.netlist}: {len(instances)} instances; register record {args.registers}: "
        f"{len(registers)} kept registers")
    design = Design(instances, drivers, outputs, registers, failures, args.spares)
    design.describe()
    untested = sorted(set(design.cells.values()) - TESTED_GATES)
    if untested:
        failures.append(f"clock gate cells without a cell check: {', '.join(untested)}")

    # Check the clock gate cells on their own
    cell_lines, cell_seconds = run_simulator(args.simulator, cell_models + [args.cell_harness], CELL_TOP, work, "cells")
    steps = [line for line in cell_lines if line.startswith("STEP ")]
    bad_steps = [line[10:] for line in steps if line.startswith("STEP FAIL")]
    if not steps:
        give_up("cells: the cell harness reported no steps")
    if bad_steps:
        for line in bad_steps:
            say(f"  FAIL: clock gate cell model: {line}")
        print(f"FAIL: four-state run of the netlist, the clock gate cells fail {len(bad_steps)} of {len(steps)} "
              f"steps, so the netlist is not run")
        sys.exit(1)
    say(f"cells: {len(steps)} steps of {len(TESTED_GATES)} clock gate cells in four states passed")

    # Run the RTL with every recorded register probed
    rtl_probes = os.path.join(work, "probes_rtl.sv")
    write_probes(rtl_probes, [f"{HARNESS_TOP}.dut.{source}" if source else None for source in design.source], [])
    rtl_lines, rtl_seconds = run_simulator(args.simulator, rtl_files + args.macros + args.rtl_cells
                                           + [rtl_probes, args.harness], HARNESS_TOP, work, "rtl")
    rtl = parse_run(rtl_lines, len(design.flops), 0, "rtl")
    rtl_run = [cycle for cycle in sorted(rtl) if rtl[cycle]["phase"] == "run"]
    if not rtl_run:
        give_up("rtl: no samples after release")
    rtl_known = [index for index in range(len(design.flops)) if design.source[index]
                 and all(not unknown(rtl[cycle]["flops"][index]) for cycle in rtl_run)]
    say(f"rtl: {len(rtl_known)} registers known in every cycle after release")

    # Place the known fault in a copy of the netlist
    netlist_path, target = args.netlist, None
    if args.fault in ("gate-enable-x", "reset-cut"):
        target = choose_target(args.fault, design, rtl_known)
        netlist_path = os.path.join(work, f"{args.fault}.v")
        apply_netlist_fault(text, args.fault, target, instances, netlist_path)

    # Run the netlist with every register, gated clock and enable probed
    netlist_probes = os.path.join(work, "probes_netlist.sv")
    write_probes(netlist_probes,
                 [f"{HARNESS_TOP}.dut.{reference(name)}.{pin}" for name, pin in zip(design.flops, design.pin)],
                 [f"{HARNESS_TOP}.dut.{reference(name)}" for name in design.gates])
    netlist_lines, netlist_seconds = run_simulator(args.simulator, cell_models + args.macros
                                                   + [netlist_path, netlist_probes, args.harness],
                                                   HARNESS_TOP, work, "netlist")
    netlist = parse_run(netlist_lines, len(design.flops), len(design.gates), "netlist")
    if sorted(netlist) != sorted(rtl) or any(netlist[cycle]["phase"] != rtl[cycle]["phase"] for cycle in netlist):
        give_up("the RTL and the netlist runs sampled different cycles")
    reset = [cycle for cycle in sorted(netlist) if netlist[cycle]["phase"] == "reset"]
    run = [cycle for cycle in sorted(netlist) if netlist[cycle]["phase"] == "run"]
    if not reset or not run:
        give_up(f"{len(reset)} reset and {len(run)} run samples")
    say(f"{len(reset)} core cycles from the start to the release of both resets, {len(run)} after")
    for label, samples in (("rtl", rtl), ("netlist", netlist)):
        floating = [design.flops[index] for index in range(len(design.flops)) if design.source[index]
                    and any(samples[cycle]["flops"][index] == "z" for cycle in samples)]
        if floating:
            give_up(f"{label}: {len(floating)} register probes float, such as {plain_name(floating[0])}")

    # Judge the gates, the registers and the outputs
    bad_gates = check_gates(design, netlist, reset, run, failures)
    bad_flops = compare_registers(design, rtl, netlist, run, failures)
    unknown_count = list_unknown(design, rtl, netlist, run[-1], os.path.join(work, "unknown_registers.tsv"),
                                 netlist_path)
    check_outputs(rtl, netlist, run, failures)

    # A known fault must fail on what it broke
    if target:
        caught = target in bad_gates or target in {design.flops[index] for index in bad_flops}
        if not caught:
            give_up(f"fault {args.fault} on {plain_name(target)} was not what failed")
        say(f"fault {args.fault}: the findings name {plain_name(target)}")

    say(f"run time: cells {cell_seconds:.1f} s, RTL {rtl_seconds:.1f} s, netlist {netlist_seconds:.1f} s, "
        f"{time.monotonic() - started:.1f} s in all")
    for failure in failures:
        say(f"  FAIL: {failure}")
    if failures:
        print(f"FAIL: four-state run of the netlist after reset, {len(failures)} finding(s)")
        sys.exit(1)
    print(f"PASS: four-state run of the netlist after reset, {len(design.flops)} registers and every output "
          f"against the RTL in {len(run)} core cycles, {len(design.gated)} registers behind {len(design.gates)} "
          f"clock gates, {unknown_count} registers unknown as in the RTL")


if __name__ == "__main__":
    main()
