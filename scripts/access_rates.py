#!/usr/bin/env python3
# SRAM access rates on the workload

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

MACRO_PATTERN = r"fakeram\w*"
ENABLE_PIN = "ce_in"
TIMEOUT_SECONDS = 1800
MONITOR = "sram_access_monitor"


def say(message):
    print(f"access_rates: {message}", flush=True)


def fail(message):
    print(f"FAIL access_rates: {message}", flush=True)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no file {path}")
        text = strip_comments(open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[name] = body
    return modules


# Parameter lists may hold one level of nested parentheses
INSTANCE = (r"\b({types})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*\(")


def instances(body, types):
    pattern = re.compile(INSTANCE.format(types="|".join(types)))
    for match in pattern.finditer(body):
        kind, name, left, right = match.groups()
        end = body.find(");", match.end())
        connections = body[match.end():end if end >= 0 else len(body)]
        yield kind, name, left, right, connections


def find_macros(modules, top):
    """Give each SRAM macro below top as (path, macro, enable signal path)."""
    types = sorted(modules, key=len, reverse=True) + [MACRO_PATTERN]
    found = []

    def walk(module, prefix, depth):
        if depth > 20:
            fail(f"the hierarchy below {top} is deeper than 20 levels at {prefix}")
        for kind, name, left, right, connections in instances(modules[module], types):
            if left is None:
                names = [name]
            else:
                low, high = sorted((int(left), int(right)))
                names = [f"{name}[{index}]" for index in range(low, high + 1)]
            if re.fullmatch(MACRO_PATTERN, kind):
                enable = re.search(r"\." + ENABLE_PIN + r"\s*\(\s*([^()]*?)\s*\)", connections)
                if not enable or not re.fullmatch(r"\w+", enable.group(1)):
                    fail(f"{prefix}{name} ({kind}) has no plain signal on {ENABLE_PIN}")
                for instance in names:
                    found.append((prefix + instance, kind, prefix + enable.group(1)))
            elif kind in modules:
                for instance in names:
                    walk(kind, f"{prefix}{instance}.", depth + 1)

    if top not in modules:
        fail(f"no module {top} in the sources")
    walk(top, "", 0)
    return found


def write_monitor(path, macros, root, clock):
    lines = ["// SRAM access monitor, written by scripts/access_rates.py", "", f"module {MONITOR};", "",
             "  longint cycles = 0;", f"  longint accesses [{len(macros)}];", f"  longint unknown [{len(macros)}];",
             "  real    stop_ns = 0.0;", "", "  initial begin",
             f"    foreach (accesses[n]) begin", "      accesses[n] = 0;", "      unknown[n] = 0;", "    end",
             "    if ($value$plusargs(\"access_stop_ns=%f\", stop_ns))", "      #(stop_ns) $finish;", "  end", "",
             "  // Sample each enable as the macro does, before the edge's own updates",
             f"  always @(posedge {root}.{clock}) begin", "    cycles++;"]
    for index, (_, _, enable) in enumerate(macros):
        signal = f"{root}.{enable}"
        lines += [f"    if ({signal} === 1'b1) accesses[{index}]++;",
                  f"    else if ({signal} !== 1'b0) unknown[{index}]++;"]
    lines += ["  end", "", "  final begin", "    $display(\"ACCESS cycles %0d\", cycles);"]
    for index, (instance, _, _) in enumerate(macros):
        lines.append(f"    $display(\"ACCESS macro {instance} %0d %0d\", accesses[{index}], unknown[{index}]);")
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def run(command, log_path):
    say("run " + " ".join(command))
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulator ran past {TIMEOUT_SECONDS} s, log {log_path}")
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    say(f"simulator exit {status} after {time.monotonic() - start:.1f} s, log {log_path}")
    return status


def read_log(log_path, status, macros):
    text = open(log_path, errors="replace").read()
    if status != 0:
        tail = "\n".join(text.splitlines()[-15:])
        print(tail)
        fail(f"the simulator gave exit {status}")
    if not re.search(r"^BENCH PASS", text, flags=re.M):
        fail("the workload run did not finish with BENCH PASS")
    cycles = re.search(r"^ACCESS cycles (\d+)", text, flags=re.M)
    figure = re.search(r"^FIGURE cycles (\d+)", text, flags=re.M)
    if not cycles or not figure:
        fail("the log holds no cycle count of the monitor or the bench")
    counts = {name: (int(high), int(unknown))
              for name, high, unknown in re.findall(r"^ACCESS macro (\S+) (\d+) (\d+)", text, flags=re.M)}
    missing = [instance for instance, _, _ in macros if instance not in counts]
    if missing:
        fail(f"no count for {len(missing)} macros, such as {missing[0]}")
    return int(cycles.group(1)), int(figure.group(1)), counts


def main():
    parser = argparse.ArgumentParser(description="Access rate of each SRAM macro on the workload run")
    parser.add_argument("--rtl", nargs="+", required=True, help="design sources")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources, the top last")
    parser.add_argument("--top", default="ulverston_crf")
    parser.add_argument("--root", default="crf_tb.dut", help="hierarchical name of the design in the bench")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--expect", type=int, required=True, help="number of SRAM macros")
    parser.add_argument("--period-ps", action="append", type=float, required=True,
                        help="core period in ps; repeat for more")
    parser.add_argument("--plusargs", default="+test=workload +case=workload")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; {sources} stands for the file list, {plusargs} for the bench's")
    parser.add_argument("--work", default="build/sim/access_rates")
    parser.add_argument("-o", "--output", help="table of the rates")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Find the macros and their enables
    modules = read_modules(args.rtl)
    macros = find_macros(modules, args.top)
    say(f"{len(macros)} SRAM macros below {args.top}:")
    for instance, kind, enable in macros:
        say(f"  {instance} ({kind}), enable {enable}")
    if len(macros) != args.expect:
        fail(f"{len(macros)} SRAM macros found below {args.top}, {args.expect} expected")

    # Write the monitor and the file list
    monitor = os.path.join(work, f"{MONITOR}.sv")
    write_monitor(monitor, macros, args.root, args.clock)
    for path in args.macros + args.bench:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    file_list = os.path.join(work, "sources.f")
    with open(file_list, "w") as stream:
        stream.writelines(os.path.abspath(path) + "\n" for path in args.rtl + args.macros + args.bench + [monitor])

    # Run the workload at each period
    rows = []
    for period_ps in args.period_ps:
        period = f"{period_ps / 1000:g}"
        plusargs = shlex.split(args.plusargs) + [f"+period_ns={period}"]
        command = []
        for word in shlex.split(args.simulator):
            command += plusargs if word == "{plusargs}" else [word.replace("{sources}", file_list)]
        log_path = os.path.join(work, f"workload_{period}.log")
        cycles, figure, counts = read_log(log_path, run(command, log_path), macros)
        say(f"period {period} ns: {cycles} core_clk cycles in the run, {figure} from START to the last beat")
        for instance, kind, _ in macros:
            high, unknown = counts[instance]
            rows.append((period, instance, kind, high, unknown, cycles, figure))

    # Print and write the table
    header = ("period_ns", "macro", "master", "cycles_enabled", "cycles_unknown", "cycles_run", "workload_cycles",
              "rate")
    lines = ["\t".join(header)]
    for period, instance, kind, high, unknown, cycles, figure in rows:
        lines.append("\t".join(str(field) for field in (period, instance, kind, high, unknown, cycles, figure))
                     + f"\t{high / cycles:.4f}")
    print("\n".join(lines))
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        say(f"table written to {args.output}")
    say(f"PASS: {len(macros)} macros, {len(args.period_ps)} workload runs")


if __name__ == "__main__":
    main()
