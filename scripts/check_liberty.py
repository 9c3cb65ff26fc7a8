#!/usr/bin/env python3
"""Timing models against the flat netlist.

usage: check_liberty.py --netlist V --platform DIR --work DIR
                        --corner NAME:MODEL_LIB:SPEF:SDC ... [--tolerance PS]
Each corner is timed twice in sta, flat with its parasitics and through its
model, one session each. A port time fails where the model is optimistic by more
than the tolerance, or pessimistic by more than 2% of its clock's period.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

DESIGN = "ulverston_crf"
HERE = os.path.dirname(os.path.abspath(__file__))

# Interfaces: name, clock, ports
INTERFACES = [
    ("axi_read", "core_clk", "m_axi_a* m_axi_r*"),
    ("stream", "core_clk", "m_axis_*"),
    ("pass_through", "core_clk", "pt_in_* pt_out_*"),
    ("apb", "pclk", "apb_* irq"),
]
INTERFACE_TITLES = {
    "axi_read": "AXI read, north",
    "stream": "AXI-Stream, east",
    "pass_through": "Pass-through",
    "apb": "APB and irq, south",
}

# The model is optimistic where it asks less setup or hold, or gives a shorter latest
# or a longer earliest clock-to-output, than the layout.
OPTIMISTIC_SIGN = {"setup": -1, "hold": -1, "latest": -1, "earliest": 1}
PESSIMISM_SHARE = 0.02


def corner_libs(platform, corner):
    libs = os.path.join(platform, "lib", "NLDM")
    names = []
    for vt in ("R", "L", "SL"):
        names += [
            f"asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
        ]
    names += ["fakeram_256x64.lib", "fakeram_256x128.lib", "fakeram7_64x256.lib"]
    paths = [os.path.join(libs, name) for name in names]
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no library {path}")
    return paths


def write_wrapper(netlist, path):
    """A top module holding the block as one cell, with the block's own ports."""
    with open(netlist) as stream:
        text = stream.read()
    start = text.find(f"module {DESIGN} ")
    if start < 0:
        sys.exit(f"FAIL liberty check: no module {DESIGN} in {netlist}")
    declarations, names = [], []
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if match:
            declarations.append(line.strip())
            names.append(match.group(3))
        elif re.match(r"\s*(wire|\w+\s+\S+\s*\()", line):
            break
    if not names:
        sys.exit(f"FAIL liberty check: no ports in {netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(path, "w") as stream:
        stream.write(f"module {DESIGN}_wrapper ({', '.join(names)});\n")
        stream.write("".join(f"  {line}\n" for line in declarations))
        stream.write(f"  {DESIGN} u_block (\n    {connections});\nendmodule\n")
    return len(names)


def model_constraints(sdc, path):
    """The hand-off SDC less what names the block's insides.

    The design-wide derates stay: a top applies them to the model's delays, which
    the model leaves without derate, and not to its checks, which hold them already.
    """
    with open(sdc) as stream:
        text = stream.read().replace("\\\n", " ")
    kept, dropped = [], 0
    for line in text.splitlines():
        if re.match(r"\s*(group_path|set sram_cells)\b", line) or "$sram_cells" in line:
            dropped += 1
            continue
        kept.append(line)
    with open(path, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    return dropped


def run_session(view, corner, environment, work):
    log = os.path.join(work, f"{view}_{corner}.log")
    command = ["sta", "-no_splash", "-exit", os.path.join(HERE, "check_liberty.tcl")]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=1800)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as stream:
        finished = any(line.startswith(f"{view}: done") for line in stream)
    return view, corner, status, finished, log


def clock_periods(sdc):
    with open(sdc) as stream:
        text = stream.read()
    numbers = dict(re.findall(r"^set (\w+) ([0-9.]+)$", text, re.M))
    found = re.findall(r"create_clock -name (\S+) -period (\S+)", text)
    return {name: float(numbers.get(period[1:], period) if period.startswith("$") else period)
            for name, period in found}


def read_times(path):
    times = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL liberty check: {path} line {number} can't be read: {line.strip()}")
            interface, port, kind, value = fields
            times[(interface, port, kind)] = float(value)
    return times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME:MODEL_LIB:SPEF:SDC")
    parser.add_argument("--tolerance", type=float, default=2.0, help="optimism allowed, ps")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Write the model's top and check the inputs
    wrapper = os.path.join(args.work, f"{DESIGN}_wrapper.v")
    print(f"liberty check: {write_wrapper(args.netlist, wrapper)} ports in {wrapper}")
    sessions = []
    for item in args.corner:
        corner, model, spef, sdc = item.split(":")
        for path in (model, spef, sdc):
            if not os.path.isfile(path):
                sys.exit(f"FAIL liberty check: no file {path}")
        model_sdc = os.path.join(args.work, f"model_{corner}.sdc")
        print(f"liberty check: {corner} model {model}, {model_constraints(sdc, model_sdc)} lines of "
              f"{os.path.basename(sdc)} left out of the model's constraints")
        common = dict(os.environ, DESIGN_NAME=DESIGN,
                      LIB_FILES=" ".join(corner_libs(args.platform, corner)),
                      INTERFACES=" ".join(f"{name} {clock} {{{ports}}}" for name, clock, ports in INTERFACES))
        sessions.append(("flat", corner, dict(common, VIEW="flat", NETLIST_FILE=args.netlist, SPEF_FILE=spef,
                                              SDC_FILE=sdc, OUT_FILE=os.path.join(args.work, f"flat_{corner}.tsv"))))
        sessions.append(("model", corner, dict(common, VIEW="model", MODEL_FILE=model, WRAPPER_FILE=wrapper,
                                               SDC_FILE=model_sdc,
                                               OUT_FILE=os.path.join(args.work, f"model_{corner}.tsv"))))

    # Time each corner flat and through its model, one session each
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_session, view, corner, environment, args.work)
                for view, corner, environment in sessions]
        for run in concurrent.futures.as_completed(runs):
            view, corner, status, finished, log = run.result()
            if status != 0 or not finished:
                print(f"FAIL liberty check: the {view} session at {corner} ended with {status} ({log})")
                failed = True
            else:
                print(f"liberty check: {view} session at {corner} done")
    if failed:
        return 1

    # Compare port by port
    clocks = {name: clock for name, clock, _ in INTERFACES}
    worst = {"optimistic": 0.0, "pessimistic": 0.0}
    for item in args.corner:
        corner, sdc = item.split(":")[0], item.split(":")[3]
        periods = clock_periods(sdc)
        flat = read_times(os.path.join(args.work, f"flat_{corner}.tsv"))
        model = read_times(os.path.join(args.work, f"model_{corner}.tsv"))
        if not flat:
            print(f"FAIL liberty check: no port timed flat at {corner}")
            failed = True
        for key in sorted(set(flat) ^ set(model)):
            side = "flat" if key in flat else "model"
            print(f"FAIL liberty check: {corner} {key[1]} {key[2]} is timed only {side}")
            failed = True

        # Rows of optimism (model against flat, positive where the model hides a miss)
        rows = []
        for key in sorted(set(flat) & set(model)):
            optimism = OPTIMISTIC_SIGN[key[2]] * (model[key] - flat[key])
            limit = PESSIMISM_SHARE * periods[clocks[key[0]]]
            rows.append((optimism, limit, key, flat[key], model[key]))
        print(f"liberty check: {corner}, {len(rows)} port times compared")
        for interface, _, _ in INTERFACES:
            mine = [row for row in rows if row[2][0] == interface]
            if not mine:
                print(f"FAIL liberty check: {corner} {interface} has no port timed")
                failed = True
                continue
            for kind in ("setup", "hold", "latest", "earliest"):
                of_kind = [row for row in mine if row[2][2] == kind]
                if not of_kind:
                    continue
                row = max(of_kind, key=lambda row: abs(row[0]))
                side = "optimistic" if row[0] > 0 else "pessimistic"
                print(f"  {corner} {INTERFACE_TITLES[interface]:20} {kind:8} {len(of_kind):4} ports, "
                      f"largest difference {abs(row[0]):7.3f} ps {side:11} at {row[2][1]} "
                      f"(flat {row[3]:.3f}, model {row[4]:.3f})")

        beyond = [row for row in rows if row[0] > args.tolerance or -row[0] > row[1]]
        beyond.sort(key=lambda row: -abs(row[0]))
        for optimism, limit, key, flat_time, model_time in beyond[:10]:
            print(f"FAIL liberty check: {corner} {key[1]} {key[2]}: model {model_time:.3f} ps, "
                  f"flat {flat_time:.3f} ps, {abs(optimism):.3f} ps "
                  f"{'optimistic' if optimism > 0 else 'pessimistic'}")
        if len(beyond) > 10:
            print(f"FAIL liberty check: {corner} and {len(beyond) - 10} more port times beyond the tolerance")
        failed = failed or bool(beyond)
        for optimism, _, _, _, _ in rows:
            side = "optimistic" if optimism > 0 else "pessimistic"
            worst[side] = max(worst[side], abs(optimism))

    summary = (f"largest differences {worst['optimistic']:.3f} ps optimistic (tolerance {args.tolerance} ps) "
               f"and {worst['pessimistic']:.3f} ps pessimistic (tolerance {PESSIMISM_SHARE:.0%} of the period)")
    if failed:
        print(f"FAIL liberty check: {summary}")
        return 1
    print(f"PASS liberty check: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
