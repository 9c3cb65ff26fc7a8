#!/usr/bin/env python3
# Scan shift through every chain of a netlist

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import threading
import time

CHAIN_CLOCKS = {**{chain: "core_clk" for chain in range(7)}, 7: "pclk"}
TICK_COLUMN = {"core_clk": 0, "pclk": 1}
EXTRA_CYCLES = 300
ALONE_CYCLES = 100
LEAST_OVERLAP = 200
TIMEOUT_SECONDS = 900
SCAN_FLOP = re.compile(r"^\s*(SDFH\w*_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\S+)\s*\(", re.M)
VT_NAMES = ("R", "L", "SL")

# Flop outputs in the kit's sequential models
FLOP_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:Q|QN),)", re.M)


def say(message):
    print(f"scan_shift: {message}", flush=True)


def give_up(message):
    say(f"FAIL: {message}")
    print("FAIL: scan shift not completed")
    sys.exit(2)


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip() or line.startswith("chain\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), plain_name(fields[3])
            chains.setdefault(chain, {"clock": clock, "cells": []})
            entry = chains[chain]
            if entry["clock"] != clock:
                raise ValueError(f"{path}:{number}: chain {chain} changes clock to {clock}")
            if position != len(entry["cells"]):
                raise ValueError(f"{path}:{number}: chain {chain} position {position} out of order")
            entry["cells"].append(instance)
    return chains


def write_cell_models(kit_dir, out_dir):
    """Copy the kit's models once for each threshold voltage, with a delay on every flop output."""
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not sources:
        give_up(f"no cell models in {kit_dir}")
    os.makedirs(out_dir, exist_ok=True)
    written = []
    delayed = 0
    for source in sources:
        text = open(source).read()

        # Delay flop outputs by 10 ps, because without specify blocks the clock reaches
        # gated and buffered flops some delta cycles late and can race their data.
        text, count = FLOP_OUTPUT.subn(r"\1#0.01 \2", text)
        delayed += count
        for vt in VT_NAMES:
            path = os.path.join(out_dir, f"{os.path.basename(source)[:-2]}_{vt}.v")
            with open(path, "w") as stream:
                stream.write(f"// Written by scripts/scan_shift.py from {source}: "
                             f"cells renamed for the {vt} threshold voltage, flop outputs delayed by 10 ps\n")
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(path)
    if delayed == 0:
        give_up(f"no flop outputs found to delay in {kit_dir}")
    say(f"cell models: {len(sources)} kit files for {len(VT_NAMES)} threshold voltages in {out_dir}")

    # Add the empty tap, fill and decap modules, for netlists that keep those cells
    stubs = os.path.join(kit_dir, "empty.v")
    return written + ([stubs] if os.path.isfile(stubs) else [])


def swap_scan_inputs(netlist, chains, chain, out_path):
    """Write a copy of the netlist in which two cells of one chain take each other's scan input."""
    text = open(netlist).read()
    length = len(chains[chain]["cells"])
    first, second = length // 8, length // 2
    names = [chains[chain]["cells"][first], chains[chain]["cells"][second]]
    spans = []
    for name in names:
        start = re.search(r"^\s*SDFH\w+\s+" + re.escape("\\" + name if re.search(r"[^\w]", name) else name) + r"\s*\(",
                          text, re.M)
        if not start:
            give_up(f"cannot find {name} in {netlist}")
        end = text.index(";", start.end())
        pin = re.compile(r"\.SI\(([^)]*)\)").search(text, start.end(), end)
        if not pin:
            give_up(f"{name} has no SI connection")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(out_path, "w") as stream:
        stream.write(text)
    say(f"fault: chain {chain} cells {first} and {second} swap scan inputs in {out_path}")


def drop_entry(path, chain, position, out_path):
    """Write a copy of the chain list without one entry, the later positions moved up."""
    lines = open(path).read().splitlines(keepends=True)
    out = []
    dropped = False
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0] == str(chain) and fields[2].isdigit():
            if int(fields[2]) == position:
                dropped = True
                continue
            if int(fields[2]) > position:
                fields[2] = str(int(fields[2]) - 1)
                line = "\t".join(fields) + "\n"
        out.append(line)
    if not dropped:
        give_up(f"chain {chain} has no position {position} in {path}")
    with open(out_path, "w") as stream:
        stream.writelines(out)
    say(f"fault: chain {chain} position {position} left out of the list in {out_path}")


def run_simulator(command, log_path):
    say(f"running: {' '.join(command[:8])}{' ...' if len(command) > 8 else ''}")
    start = time.monotonic()
    rows = []
    finished = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=os.path.dirname(log_path))
        watchdog = threading.Timer(TIMEOUT_SECONDS, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("SHIFT "):
                words = line.split()
                if len(words) != 5 or len(words[2]) != 8 or len(words[3]) != 8 or len(words[4]) != 2:
                    process.kill()
                    give_up(f"unparsed line {line.strip()!r}")
                rows.append((words[2], words[3], words[4]))
            elif line.startswith("RUN "):
                say(line[4:].strip())
                finished = finished or line.startswith("RUN done")
        status = process.wait()
        watchdog.cancel()
    say(f"simulator exit {status} after {time.monotonic() - start:.1f} s, log {log_path}")
    if time.monotonic() - start >= TIMEOUT_SECONDS:
        give_up(f"the simulation was stopped after {TIMEOUT_SECONDS} s")
    if status != 0 or not finished:
        give_up(f"the simulation did not run to its end (exit {status})")
    return rows


def measure(rows, chain, clock):
    """Measure one chain: length, inversion, first known output, cycles it moved unclocked, bits compared."""
    column = TICK_COLUMN[clock]
    bit = 7 - chain
    shifted_in, shifted_out, moved = [], [], []
    for cycle, (inputs, outputs, ticks) in enumerate(rows[:-1]):
        following = rows[cycle + 1][1][bit]
        if ticks[column] == "1":
            shifted_in.append(inputs[bit])
            shifted_out.append(following)
        elif following != outputs[bit]:
            moved.append(cycle)
    inputs = "".join(shifted_in)
    outputs = "".join(shifted_out)
    inverted = inputs.translate(str.maketrans("01", "10"))
    known = next((index for index, value in enumerate(outputs) if value in "01"), None)
    for length in range(1, len(outputs) - LEAST_OVERLAP + 2):
        window = outputs[length - 1:]
        if window == inputs[:len(window)]:
            return length, False, known, moved, len(window)
        if window == inverted[:len(window)]:
            return length, True, known, moved, len(window)
    return None, None, known, moved, 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the layout flow's stitch step")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--harness", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; {sources} stands for the file list, {plusargs} for the harness's")
    parser.add_argument("--work", default="build/sim/scan_shift")
    parser.add_argument("--fault", choices=["swap-scan-inputs", "drop-entry"],
                        help="run on a copy of the netlist or the list with this known fault")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Read the chain list
    for path in [args.netlist, args.chains, args.harness] + args.macros:
        if not os.path.isfile(path):
            give_up(f"missing {path}")
    try:
        chains = read_chains(args.chains)
    except ValueError as error:
        give_up(str(error))
    if not chains:
        give_up(f"no chains in {args.chains}")
    netlist, chain_list = args.netlist, args.chains
    if args.fault == "swap-scan-inputs":
        netlist = os.path.join(work, "swapped.v")
        swap_scan_inputs(args.netlist, chains, 3, netlist)
    elif args.fault == "drop-entry":
        chain_list = os.path.join(work, "chains_short.tsv")
        drop_entry(args.chains, 5, len(chains[5]["cells"]) // 4, chain_list)
        chains = read_chains(chain_list)
    say(f"netlist {netlist}")
    say(f"chain list {chain_list}: " + ", ".join(f"{chain}:{len(entry['cells'])}" for chain, entry in sorted(chains.items())))
    failures = []

    # Check the list against the netlist's scan flops
    flops = {plain_name(name) for cell, name in SCAN_FLOP.findall(open(netlist).read())}
    listed = [cell for entry in chains.values() for cell in entry["cells"]]
    if sorted(chains) != sorted(CHAIN_CLOCKS):
        failures.append(f"the list holds chains {sorted(chains)}, not 0 to 7")
    for chain, entry in sorted(chains.items()):
        if CHAIN_CLOCKS.get(chain) != entry["clock"]:
            failures.append(f"chain {chain} is listed on {entry['clock']}, not {CHAIN_CLOCKS.get(chain)}")
    if len(set(listed)) != len(listed):
        failures.append(f"{len(listed) - len(set(listed))} cells are listed twice")
    unknown = set(listed) - flops
    if unknown:
        failures.append(f"{len(unknown)} listed cells are no scan flops of the netlist, such as {sorted(unknown)[0]}")
    left_out = flops - set(listed)
    if left_out:
        failures.append(f"{len(left_out)} scan flops of the netlist are on no chain, such as {sorted(left_out)[0]}")
    say(f"{len(flops)} scan flops in the netlist, {len(listed)} listed")

    # Simulate the shift
    sources = write_cell_models(args.cells, os.path.join(work, "cells")) + args.macros + [netlist, args.harness]
    file_list = os.path.join(work, "sources.f")
    with open(file_list, "w") as stream:
        stream.writelines(os.path.abspath(path) + "\n" for path in sources)
    longest = max(len(entry["cells"]) for entry in chains.values())
    plusargs = [f"+both={longest + EXTRA_CYCLES}", f"+alone={ALONE_CYCLES}"]
    command = []
    for word in shlex.split(args.simulator):
        command += plusargs if word == "{plusargs}" else [word.replace("{sources}", file_list)]
    try:
        rows = run_simulator(command, os.path.join(work, "sim.log"))
    except OSError as error:
        give_up(f"the simulator did not start: {error}")
    if len(rows) != longest + EXTRA_CYCLES + 2 * ALONE_CYCLES:
        give_up(f"{len(rows)} shift cycles in the log")

    # Measure each chain
    say("chain  clock     listed  measured  first known  inversion  compared  result")
    for chain, entry in sorted(chains.items()):
        listed_length = len(entry["cells"])
        length, inverted, known, moved, compared = measure(rows, chain, entry["clock"])
        expected_inversion = listed_length % 2 == 1
        problems = []
        if length is None:
            problems.append("no shifted copy of the pattern at scan_out")
        else:
            if length != listed_length:
                problems.append(f"length {length}, listed {listed_length}")
            if inverted != expected_inversion:
                problems.append("inversion differs from the flop count")
        if moved:
            problems.append(f"scan_out moved in {len(moved)} cycles without its clock, first in cycle {moved[0]}")
        say(f"{chain:5d}  {entry['clock']:8s}  {listed_length:6d}  {length if length else '-':>8}  "
            f"{known + 1 if known is not None else '-':>11}  "
            f"{'-' if inverted is None else ('inverted' if inverted else 'none'):>9}  {compared:8d}  "
            f"{'ok' if not problems else 'FAIL'}")
        failures += [f"chain {chain}: {problem}" for problem in problems]

    for failure in failures:
        say(f"  FAIL: {failure}")
    if failures:
        print(f"FAIL: scan shift, {len(failures)} finding(s)")
        sys.exit(1)
    print(f"PASS: scan shift, {len(chains)} chains and {len(listed)} flops, each chain as long as listed")


if __name__ == "__main__":
    main()
