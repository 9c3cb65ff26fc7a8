#!/usr/bin/env python3
"""Bad copies of a layout's spare cells.

usage: spare_bad_inputs.py OUT_DIR FINAL.def GROUP
Besides the bad layouts, it writes eco.changes and eco.def, a small ECO on the
group's spares that agrees with its change list, and ECO copies that do not.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bad_inputs import move_pin, write  # noqa: E402


def take_pin(design, inst, pin):
    text, count = re.subn(rf"\( {re.escape(inst)} {pin} \) ?", "", design)
    if count != 1:
        sys.exit(f"spare_bad_inputs.py: {inst}/{pin} is on {count} nets")
    return text


def add_nets(design, nets):
    end = re.search(r"^END NETS", design, re.M)
    if not end:
        sys.exit("spare_bad_inputs.py: no NETS section in the DEF")
    lines = "".join(f"    - {name} {' '.join(f'( {inst} {pin} )' for inst, pin in pins)} + USE SIGNAL ;\n"
                    for name, pins in nets)
    return design[:end.start()] + lines + design[end.start():]


def eco_copies(out, design, prefix):
    """A flop's D through a NAND2 with one input tied high and an inverter, so the function stays."""
    flop = re.search(r"^\s*- (\S+) \( (u_stream\.out_data_q\S+) D \)", design, re.M)
    if not flop:
        sys.exit("spare_bad_inputs.py: no net on a D pin of u_stream.out_data_q in the DEF")
    d_net, cell = flop.groups()
    nand, inverter = f"{prefix}_nand0", f"{prefix}_inv0"
    plain_cell, plain_net = cell.replace("\\", ""), d_net.replace("\\", "")

    # Write the change list
    with open(f"{out}/eco.changes", "w") as stream:
        stream.write(f"# Self-test ECO on {prefix}: {plain_cell} D through {nand} and {inverter}\n"
                     f"net {prefix}_eco_nand\n"
                     f"net {prefix}_eco_d\n"
                     f"spare {nand} NAND2x1_ASAP7_75t_R A={plain_net} Y={prefix}_eco_nand\n"
                     f"spare {inverter} INVx2_ASAP7_75t_R A={prefix}_eco_nand Y={prefix}_eco_d\n"
                     f"move {plain_cell} D {prefix}_eco_d\n")
    print(f"bad_inputs.py: wrote {out}/eco.changes")

    # Apply it to a copy of the DEF
    text = take_pin(take_pin(design, inverter, "A"), cell, "D")
    text = move_pin(text, nand, "A", rf"(?m)^\s*- {re.escape(d_net)}(?= )")
    eco = add_nets(text, [(f"{prefix}_eco_nand", [(nand, "Y"), (inverter, "A")]),
                          (f"{prefix}_eco_d", [(inverter, "Y"), (cell, "D")])])
    write(f"{out}/eco.def", eco)

    # Put the used NAND2's input on scan_mode, not on the flop's old D net
    write(f"{out}/eco_disagrees.def", move_pin(eco, nand, "A", r"\( PIN scan_mode \)"))

    # Leave the flop's D on its old net
    write(f"{out}/eco_not_moved.def", move_pin(eco, cell, "D", rf"(?m)^\s*- {re.escape(d_net)}(?= )"))

    # Take a spare that the change list does not name off its tie
    write(f"{out}/eco_unnamed.def", move_pin(eco, f"{prefix}_nor", "A", rf"(?m)^\s*- {re.escape(d_net)}(?= )"))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    out, layout, group = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    design = open(layout).read()
    prefix = f"spare_g{group}"

    # Leave one spare out of the layout, with its connections
    line = re.search(rf"^\s*- {prefix}_nand0 .*?;\n", design, re.M)
    if not line:
        sys.exit(f"spare_bad_inputs.py: no {prefix}_nand0 in the DEF")
    text = design[:line.start()] + design[line.end():]
    write(f"{out}/spare_missing.def", re.sub(rf" ?\( {prefix}_nand0 \w+ \)", "", text))

    # Take one spare input off its tie and onto scan_mode
    write(f"{out}/spare_untied.def", move_pin(design, f"{prefix}_nor", "A", r"\( PIN scan_mode \)"))

    # Let one spare output drive scan_mode's net
    net = re.search(r"^\s*- (\S+) \( PIN scan_mode \)", design, re.M)
    if not net:
        sys.exit("spare_bad_inputs.py: no net on scan_mode in the DEF")
    write(f"{out}/spare_loaded.def", design[:net.end()] + f" ( {prefix}_inv0 Y )" + design[net.end():])

    # Clock the spare flop from a clock gate
    write(f"{out}/spare_flop_gated.def", move_pin(design, f"{prefix}_flop", "CLK", r"\( clockgate\S* GCLK \)"))

    # ECO copies and their change list
    eco_copies(out, design, prefix)


if __name__ == "__main__":
    main()
