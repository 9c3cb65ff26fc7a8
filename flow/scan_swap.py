#!/usr/bin/env python3
"""Scan flop swap in the synthesized netlist, ahead of the layout.

usage: scan_swap.py NETLIST_IN NETLIST_OUT

Each DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage, with SE on
scan_en and SI left open for the stitch after global placement. Both cells store D
and drive QN, so the logic keeps its polarity. The swap is made on the text, before
the layout reads the constraints, so that no exception names a replaced instance.
The flops with an asynchronous reset (DFFASRHQN, the reset synchronizers) have no
scan twin and stay.

Each clock gate (ICGx<n>) gets its test enable SE on scan_en, so that in shift every
gate is open and every chain shifts. Synthesis ties the test enable of the gates it
inserts low; the lane gates already take scan_en from the RTL.
"""

import re
import sys

FLOP = re.compile(r"^(\s*)DFFHQNx(\d)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\()\s*$")
GATE = re.compile(r"^\s*ICGx\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*$")
TEST_PIN = re.compile(r"^(\s*)\.SE\(([^)]*)\)(,?)\s*$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    swapped, kept = 0, 0
    gates, gates_tied = 0, 0
    in_gate, gate_seen_se = False, False
    out = []
    with open(sys.argv[1]) as stream:
        for line in stream:
            if GATE.match(line):
                in_gate, gate_seen_se = True, False
                gates += 1
                out.append(line)
                continue
            if in_gate:
                test = TEST_PIN.match(line.rstrip("\n"))
                if test:
                    indent, net, comma = test.groups()
                    if net.strip() != "scan_en":
                        gates_tied += 1
                    out.append(f"{indent}.SE(scan_en){comma}\n")
                    gate_seen_se = True
                    continue
                if line.strip().startswith(");"):
                    if not gate_seen_se:
                        sys.exit(f"scan_swap.py: clock gate {gates} has no SE pin in {sys.argv[1]}")
                    in_gate = False
                out.append(line)
                continue
            match = FLOP.match(line.rstrip("\n"))
            if match:
                indent, drive, vt, rest = match.groups()
                out.append(f"{indent}SDFHx{drive}_ASAP7_75t_{vt}{rest}\n")
                out.append(f"{indent}  .SE(scan_en),\n")
                swapped += 1
                continue
            if re.match(r"^\s*DFF\w+_ASAP7_75t_\w+\s", line):
                kept += 1
            out.append(line)
    if swapped == 0:
        sys.exit(f"scan_swap.py: no DFFHQN flop in {sys.argv[1]}")
    with open(sys.argv[2], "w") as stream:
        stream.writelines(out)
    print(f"Scan swap: {swapped} flops replaced, {kept} flops left without scan")
    print(f"Scan swap: {gates} clock gates, {gates_tied} test enables moved onto scan_en")


if __name__ == "__main__":
    main()
