#!/usr/bin/env python3
# Four-state run after reset

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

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
GATE_ENABLE = "lane_gate_enable"
LEAST_CLOSED_CYCLES = 50
TIMEOUT_SECONDS = 300

# Known faults for the self-test: file, pattern, replacement
FAULTS = {
    "lane-gate-reset": ("crf_lane.sv", r"(assign clock_enable\s*=\s*)!rst_n\s*\|\|\s*", r"\1"),
    "arvalid-reset": ("crf_fill.sv", r"(if \(!rst_n\) begin\s*burst_valid_q <= )1'b0;", r"\1burst_valid_q;"),
}


def say(message):
    print(f"four_state: {message}", flush=True)


def give_up(message):
    say(f"FAIL: {message}")
    print("FAIL: four-state run not completed")
    sys.exit(2)


def cycles(count):
    return f"{count} cycle" if count == 1 else f"{count} cycles"


def unknown(value):
    return re.search(r"[xXzZ]", value) is not None


def broken_copy(rtl_dir, work, fault):
    name, pattern, replacement = FAULTS[fault]
    copy = os.path.join(work, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl_dir, copy)
    path = os.path.join(copy, name)
    text = open(path).read()
    text, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        give_up(f"cannot apply fault {fault}: pattern not found in {name}")
    with open(path, "w") as stream:
        stream.write(text)
    say(f"fault {fault} applied to a copy of {name} in {copy}")
    return copy


def run_simulator(command, log_path):
    say(f"running: {' '.join(command)}")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=os.path.dirname(log_path))
        watchdog = threading.Timer(TIMEOUT_SECONDS, process.kill)
        watchdog.start()
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("RUN "):
                say(line[4:].strip())
        status = process.wait()
        watchdog.cancel()
    say(f"simulator exit {status} after {time.monotonic() - start:.1f} s, log {log_path}")
    if time.monotonic() - start >= TIMEOUT_SECONDS:
        give_up(f"the simulation was stopped after {TIMEOUT_SECONDS} s")
    return status, lines


def parse_samples(lines):
    samples = []
    for line in lines:
        if not line.startswith("SAMPLE "):
            continue
        words = line.split()
        if len(words) < 4 or not words[2].isdigit():
            raise ValueError(f"unparsed line: {line[:120]}")
        values = {}
        for word in words[3:]:
            name, _, value = word.partition("=")
            if not value:
                raise ValueError(f"unparsed field {word!r} in cycle {words[2]}")
            values[name] = value
        samples.append((words[1], int(words[2]), values))
    return samples


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL after reset")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; {sources} stands for the file list that this script writes")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", nargs="+", default=sorted(glob.glob("model/macros/*.sv")) + sorted(glob.glob("model/cells/*.sv")))
    parser.add_argument("--harness", default="tests/four_state/four_state_tb.sv")
    parser.add_argument("--work", default="build/sim/four_state")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run on a copy of the RTL with this known fault")
    args = parser.parse_args()

    # Gather the sources
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rtl_dir = broken_copy(args.rtl, work, args.fault) if args.fault else args.rtl
    rtl_files = sorted(glob.glob(os.path.join(rtl_dir, "*.sv")))
    sources = rtl_files + args.models + [args.harness]
    missing = [path for path in sources if not os.path.isfile(path)]
    if not rtl_files or missing:
        give_up(f"missing sources: {missing or rtl_dir}")
    file_list = os.path.join(work, "sources.f")
    with open(file_list, "w") as stream:
        stream.writelines(os.path.abspath(path) + "\n" for path in sources)
    say(f"{len(rtl_files)} RTL files from {rtl_dir}, {len(args.models)} models, harness {args.harness}")

    # Simulate
    command = [word.replace("{sources}", file_list) for word in shlex.split(args.simulator)]
    try:
        status, lines = run_simulator(command, os.path.join(work, "sim.log"))
    except OSError as error:
        give_up(f"the simulator did not start: {error}")
    try:
        samples = parse_samples(lines)
    except ValueError as error:
        give_up(str(error))
    if status != 0 or not any(line.startswith("RUN done") for line in lines):
        give_up(f"the simulation did not run to its end (exit {status})")
    run = [(cycle, values) for phase, cycle, values in samples if phase == "run"]
    reset = [(cycle, values) for phase, cycle, values in samples if phase == "reset"]
    if not run or not reset:
        give_up(f"{len(reset)} reset and {len(run)} run samples")
    absent = [name for name in CONTROL_OUTPUTS + DATA_OUTPUTS + [GATE_ENABLE] if name not in run[0][1]]
    if absent:
        give_up(f"the harness does not print {', '.join(absent)}")
    say(f"{len(reset)} core cycles in reset, {len(run)} after release")
    failures = []

    # Report when each control output became known in reset
    for name in CONTROL_OUTPUTS:
        known = [cycle for cycle, values in reset if not unknown(values[name])]
        say(f"  {name:14s} " + (f"known from reset cycle {known[0]}" if known else "never known in reset"))

    # Check the lane clock gates, open through reset and never unknown
    # An unknown enable fails at once, because the simulator takes a 0 to X clock edge
    # as an edge and so resets flops that the silicon may never clock.
    gate_unknown = [cycle for phase, cycle, values in samples if unknown(values[GATE_ENABLE])]
    if gate_unknown:
        failures.append(f"lane clock gate enable unknown in {cycles(len(gate_unknown))}, first in cycle {gate_unknown[0]}")
    shut = [cycle for cycle, values in reset if set(values[GATE_ENABLE]) != {"1"}]
    say(f"lane clock gates all open in {len(reset) - len(shut)} of {len(reset)} cycles in reset")
    if shut:
        failures.append(f"lane clock gates not all open in {cycles(len(shut))} of the reset, first in cycle {shut[0]}")
    closed = [cycle for cycle, values in run if set(values[GATE_ENABLE]) == {"0"}]
    say(f"lane clock gates all closed in {len(closed)} of {len(run)} cycles after release")

    # Check the control outputs after release
    for name in CONTROL_OUTPUTS:
        bad = [cycle for cycle, values in run if unknown(values[name])]
        if bad:
            first = next(values[name] for cycle, values in run if cycle == bad[0])
            failures.append(f"{name} unknown in {cycles(len(bad))} after release, first in cycle {bad[0]} as {first}")
        else:
            say(f"  ok: {name} known in all {len(run)} cycles")
    closed_known = [cycle for cycle, values in run
                    if cycle in closed and not any(unknown(values[name]) for name in CONTROL_OUTPUTS)]
    say(f"control outputs known with every lane gate closed in {cycles(len(closed_known))}")
    if len(closed_known) < LEAST_CLOSED_CYCLES:
        failures.append(f"control outputs known with the lane gates closed in only {cycles(len(closed_known))}, "
                        f"fewer than {LEAST_CLOSED_CYCLES}")

    # Note the data outputs, which may be unknown while not valid
    for name in DATA_OUTPUTS:
        bad = sum(1 for cycle, values in run if unknown(values[name]))
        say(f"  data {name:13s} unknown bits in {bad} of {len(run)} cycles (allowed)")

    for failure in failures:
        say(f"  FAIL: {failure}")
    if failures:
        print(f"FAIL: four-state run after reset, {len(failures)} finding(s)")
        sys.exit(1)
    print(f"PASS: four-state run after reset, control outputs known in {len(run)} core cycles, "
          f"{len(closed_known)} with the lane clock gates closed")


if __name__ == "__main__":
    main()
