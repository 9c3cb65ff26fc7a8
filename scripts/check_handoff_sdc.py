#!/usr/bin/env python3
"""Hand-off SDCs against the sign-off's timing.

usage: check_handoff_sdc.py --netlist V --platform DIR --signoff DIR --work DIR
                            --sdc MODE:CORNER:FILE ... [--tolerance PS]
Each SDC is read in a plain sta session with the final netlist, the corner's
libraries and the sign-off's parasitics of that corner. It must read without a
warning, and its worst setup and hold slack must lie within the tolerance of
the sign-off's figures for that mode and corner.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

DESIGN = "ulverston_crf"
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check_liberty import corner_libs  # noqa: E402


def run_session(mode, corner, environment, work):
    log = os.path.join(work, f"{mode}_{corner}.log")
    command = ["sta", "-no_splash", "-exit", os.path.join(HERE, "handoff_timing.tcl")]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as stream:
        lines = stream.read().splitlines()
    return mode, corner, status, lines, log


def sdc_messages(lines):
    """Lines that the timer printed while it read the SDC; None if it never finished reading."""
    if "handoff: sdc begin" not in lines or "handoff: sdc end" not in lines:
        return None
    return lines[lines.index("handoff: sdc begin") + 1:lines.index("handoff: sdc end")]


def slack(lines, kind):
    for line in lines:
        match = re.match(rf"handoff: {kind} (-?[\d.]+)$", line)
        if match:
            return float(match.group(1))
    return None


def signoff_figures(directory):
    path = os.path.join(directory, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"FAIL hand-off SDC check: no sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"FAIL hand-off SDC check: {path} has no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE:CORNER:FILE")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    figures = signoff_figures(args.signoff)

    # Time each SDC in a session of its own
    sessions = []
    for item in args.sdc:
        mode, corner, sdc = item.split(":")
        spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        for path in (sdc, spef, args.netlist):
            if not os.path.isfile(path):
                sys.exit(f"FAIL hand-off SDC check: no file {path}")
        print(f"hand-off SDC check: {mode} at {corner}, {sdc} with {spef}")
        environment = dict(os.environ, DESIGN_NAME=DESIGN, NETLIST_FILE=args.netlist, SPEF_FILE=spef,
                           SDC_FILE=sdc, LIB_FILES=" ".join(corner_libs(args.platform, corner)))
        sessions.append((mode, corner, environment))

    failed = False
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_session, mode, corner, environment, args.work)
                for mode, corner, environment in sessions]
        for run in concurrent.futures.as_completed(runs):
            mode, corner, status, lines, log = run.result()
            messages = sdc_messages(lines)
            setup, hold = slack(lines, "setup"), slack(lines, "hold")
            if status != 0 or messages is None or setup is None or hold is None:
                print(f"FAIL hand-off SDC check: the {mode} session at {corner} ended with {status} "
                      f"before its slacks ({log})")
                failed = True
                continue
            for message in messages:
                print(f"FAIL hand-off SDC check: {mode} at {corner} read with: {message}")
                failed = True
            results[(mode, corner)] = (setup, hold)

    # Compare with the sign-off's figures
    print(f"{'mode':6} {'corner':6} {'setup':>10} {'sign-off':>10} {'hold':>10} {'sign-off':>10}  (ps)")
    for (mode, corner), (setup, hold) in sorted(results.items()):
        expected = []
        for kind in ("setup", "hold"):
            name = f"{kind}_slack_{mode}_{corner}_ns"
            if name not in figures:
                print(f"FAIL hand-off SDC check: the sign-off report has no figure {name}")
                failed = True
                expected.append(None)
            else:
                expected.append(float(figures[name]) * 1000)
        shown = [f"{value:10.3f}" if value is not None else f"{'none':>10}" for value in expected]
        print(f"{mode:6} {corner:6} {setup:10.3f} {shown[0]} {hold:10.3f} {shown[1]}")
        for kind, mine, theirs in (("setup", setup, expected[0]), ("hold", hold, expected[1])):
            if theirs is not None and abs(mine - theirs) > args.tolerance:
                print(f"FAIL hand-off SDC check: {mode} {corner} {kind} {mine:.3f} ps against the "
                      f"sign-off's {theirs:.3f} ps, more than {args.tolerance} ps apart")
                failed = True
    if len(results) != len(sessions):
        failed = True
    if failed:
        print("FAIL hand-off SDC check")
        return 1
    print(f"PASS hand-off SDC check: {len(results)} SDCs read with no warning, within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
