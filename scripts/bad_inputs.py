#!/usr/bin/env python3
"""Writes deliberately wrong copies of the checks' inputs, one fault each.

usage: bad_inputs.py OUT_DIR PLACED.def CHAINS.tsv CONFIG.mk FUNC.sdc
"""

import os
import re
import sys


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    print(f"bad_inputs.py: wrote {path}")


def clock_gate(design):
    gate = re.search(r"^\s*- (clockgate\S*) ICG\S* ", design, re.M)
    if not gate:
        sys.exit("bad_inputs.py: no inserted clock gate in the DEF")
    return gate.group(1)


def move_pin(design, inst, pin, onto):
    """Take a pin off its net and put it on the net of the first pin matching onto."""
    text, count = re.subn(rf"\( {re.escape(inst)} {pin} \) ?", "", design)
    target = re.search(onto, text)
    if count != 1 or not target:
        sys.exit(f"bad_inputs.py: cannot move {inst}/{pin} onto {onto}")
    return text[:target.end()] + f" ( {inst} {pin} )" + text[target.end():]


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    out, placed, chains, config, sdc = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    design = open(placed).read()

    # Turn one bank upside down
    bank = re.search(r"^(\s*- \S*u_bank\S* fakeram_256x64 .*?\) )N( ;)", design, re.M)
    if not bank:
        sys.exit("bad_inputs.py: no R0 bank in the DEF")
    write(f"{out}/bank_flipped.def", design[:bank.start()] + bank.group(1) + "FS" + bank.group(2) + design[bank.end():])

    # Move a pass-through input pin to the south edge
    pin = re.search(r"(- pt_in_data\S* \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )\w+", design, re.S)
    if not pin:
        sys.exit("bad_inputs.py: no pt_in_data pin in the DEF")
    write(f"{out}/pin_south.def", design[:pin.start()] + pin.group(1) + pin.group(2) + " 0" + pin.group(4) + "N" + design[pin.end():])

    # Move the die ten sites east
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", design, re.M)
    if not die:
        sys.exit("bad_inputs.py: no DIEAREA in the DEF")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    write(f"{out}/outline_moved.def", design[:die.start()] + f"DIEAREA ( {x0 + 540} {y0} ) ( {x1 + 540} {y1} ) ;" + design[die.end():])

    # Put one inserted clock gate's test enable on scan_mode
    gate = clock_gate(design)
    write(f"{out}/gate_se_mode.def", move_pin(design, gate, "SE", r"\( PIN scan_mode \)"))

    # Drive one inserted clock gate's enable from a grant loop mask register
    write(f"{out}/gate_ena_grant.def", move_pin(design, gate, "ENA", r"\( \S*loop_mask_q\S* QN \)"))

    # Hang one bank's clock pin on its gate's clock input, past the gate
    bank = re.search(r"^\s*- (\S*u_bank\S*\.u_ram) fakeram_256x64 ", design, re.M)
    if not bank:
        sys.exit("bad_inputs.py: no bank in the DEF")
    gate = re.sub(r"u_ram$", "u_ram_gate.u_icg", bank.group(1))
    write(f"{out}/sram_past_gate.def", move_pin(design, bank.group(1), "clk", rf"\( {re.escape(gate)} CLK \)"))

    # Make every RVT cell an SLVT cell
    write(f"{out}/slvt_heavy.def", re.sub(r"(_ASAP7_75t_)R ", r"\1SL ", design))

    # Drop one flop from the middle of a chain
    lines = open(chains).read().splitlines(keepends=True)
    body = [i for i, line in enumerate(lines) if line[:1].isdigit()]
    del lines[body[len(body) // 2]]
    write(f"{out}/chains_short.tsv", "".join(lines))

    # Move the last 60 flops of chain 0 into chain 1
    unbalanced = open(chains).read().splitlines(keepends=True)
    for i in [i for i, line in enumerate(unbalanced) if line.startswith("0\t")][-60:]:
        unbalanced[i] = "1" + unbalanced[i][1:]
    write(f"{out}/chains_unbalanced.tsv", "".join(unbalanced))

    # Start the floorplan fuller than the specification's utilization
    write(f"{out}/config_full.mk", re.sub(r"FLOOR_UTILIZATION = \S+", "FLOOR_UTILIZATION = 0.60", open(config).read()))

    # Constrain a port that the design lacks
    write(f"{out}/unmatched.sdc", open(sdc).read() + "\nset_load 10 [get_ports no_such_port]\n")

    # Leave the APB inputs without delays
    text = open(sdc).read()
    write(f"{out}/no_apb_delay.sdc", re.sub(r"^set_input_delay .*\$apb_inputs\n", "", text, flags=re.M))

    # Take the grant loop's path group away
    write(f"{out}/no_group.sdc", re.sub(r"^group_path -name grant_loop.*?\n\n?(?=\S|$)", "", text, flags=re.M | re.S))


if __name__ == "__main__":
    main()
