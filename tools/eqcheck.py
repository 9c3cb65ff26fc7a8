#!/usr/bin/env python3
"""eqcheck job: a netlist of the flow against the RTL's reference from gatesyn ref.

The reference and its boxes must already lie in WORK/in (ref.v, ref.v.boxes,
ref.findings). The netlist loses its scan_out ports, which the reference lacks, and
is proved with scan_en held at 0. Only exit 0 of eqcheck passes.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

UNKNOWN_KINDS = ("x", "undriven", "full_case", "parallel_case")


def strip_scan_out(text):
    """Drop the scan_out ports from a flat netlist; their drivers then drive plain wires."""
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
    text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
    text = re.sub(r"^\s*output\s+\[7:0\]\s+scan_out\s*;\s*$", "  wire [7:0] scan_out_unused;", text, count=1, flags=re.M)
    text = re.sub(r"\bscan_out\[(\d)\]", r"scan_out_unused[\1]", text)
    text = re.sub(r"\bscan_out\b(?!_)", "scan_out_unused", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="gatesyn's stages of this netlist's synthesis, as hints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--budget", type=int, default=1500)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    for name in ("ref.v", "ref.v.boxes"):
        if not os.path.isfile(os.path.join(inputs, name)):
            sys.exit(f"eqcheck.py: missing {name} in {inputs}")

    print(f"eqcheck.py: netlist {args.netlist}")
    with open(args.netlist) as stream:
        netlist = stream.read()
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(strip_scan_out(netlist))

    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"), dirs_exist_ok=True)
        hints = ["in/stages"]

    findings = []
    findings_path = os.path.join(inputs, "ref.findings")
    if os.path.isfile(findings_path):
        with open(findings_path) as stream:
            findings = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    unknowns = sorted({kind for kind in findings if kind in UNKNOWN_KINDS})
    golden_x = "dont_care" if unknowns else "free"
    print(f"eqcheck.py: reference findings {len(findings)}; golden_x {golden_x}"
          + (f" for {', '.join(unknowns)}" if unknowns else ""))

    libs = [os.path.abspath(lib) for lib in args.libs.split()]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['core_clk', 'pclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        job.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    print(f"eqcheck.py: running {args.eqcheck} --config job.yaml in {work}")
    result = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "could not run"}.get(result.returncode, "unknown exit")
    print(f"eqcheck.py: exit {result.returncode}, {verdict}")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
