#!/usr/bin/env python3
"""Register groups left on hold multiplexers after clock gating.

usage: ungated_groups.py list --netlist V --registers TSV --except PATTERNS --min-bits N
                              --counts FIGURES -o GROUPS.tsv
       ungated_groups.py table --groups GROUPS.tsv --slack SLACK.tsv --source TEXT -o TABLE.rst

The first form finds each enable register bit of the synthesized netlist (an instance
named $_...E_) whose clock does not come from a gate that synthesis inserted
(clockgate$_N), groups the bits by register and gives each group its reason. The
register record gives the source name of each bit, and synthesis gives its exception
patterns, its least group size and its counts (gates=N gated=N small=N late=N).
The second form adds the worst setup slack of each group, as scripts/ungated_slack.tcl
writes it, and writes the table.
"""

import argparse
import collections
import fnmatch
import re
import sys
import textwrap

# Reason of each exception pattern of synthesis
EXCEPTIONS = {
    "u_lane*.loop_*": "grant loop",
    "u_pt.*": "pass-through",
    "*meta_q*": "synchronizer",
    "*sync_q*": "synchronizer",
}
SMALL = "under {bits} bits"
LATE = "late or untimed enable in synthesis"

INSERTED_GATE = re.compile(r"^clockgate\$_\d+$")
ENABLE_CELL = re.compile(r"\$_[A-Z]*E_")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);")


def fail(message):
    print(f"FAIL: ungated groups: {message}")
    sys.exit(1)


def read_netlist(path):
    """Cells, pin nets and input ports of a flat netlist."""
    cells, ports = {}, set()
    current = None
    with open(path) as stream:
        for line in stream:
            if current is not None:
                cells[current][1].update(PIN.findall(line))
                if line.strip().startswith(");"):
                    current = None
                continue
            port = PORT.match(line)
            if port:
                ports.update(name.strip() for name in port.group(1).split(","))
                continue
            header = INSTANCE.match(line)
            if header and header.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = header.group(2).lstrip("\\")
                cells[current] = (header.group(1), {})
    if not cells:
        fail(f"no cell in {path}")
    return cells, ports


def read_record(path):
    """Source name of each kept register bit, by instance, and the detail of each."""
    bits = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields, not 6")
            source, fate, instance, _, _, detail = fields
            if fate == "kept":
                bits[instance] = (source, detail)
    if not bits:
        fail(f"no kept register in {path}")
    return bits


def parse_counts(text):
    counts = dict(item.split("=", 1) for item in text.split() if "=" in item)
    missing = [key for key in ("gates", "gated", "small", "late") if not counts.get(key, "").isdigit()]
    if missing:
        fail(f"the synthesis counts lack {', '.join(missing)} (given: '{text}')")
    return {key: int(value) for key, value in counts.items()}


def register_of(source):
    return re.sub(r"\[\d+\]$", "", source)


def list_groups(args):
    counts = parse_counts(args.counts)
    patterns = args.exceptions.split()
    unknown = [pattern for pattern in patterns if pattern not in EXCEPTIONS]
    stale = [pattern for pattern in EXCEPTIONS if pattern not in patterns]
    if unknown or stale:
        fail(f"synthesis excepts {patterns}, and this list knows {list(EXCEPTIONS)}")
    cells, ports = read_netlist(args.netlist)
    record = read_record(args.registers)
    print(f"ungated: {len(cells)} cells in {args.netlist}, {len(record)} register bits in {args.registers}")

    # Clock gates, by the net each one drives
    gates = {pins["GCLK"]: name for name, (cell, pins) in cells.items() if cell.startswith("ICG") and "GCLK" in pins}
    inserted = [name for name in gates.values() if INSERTED_GATE.match(name)]
    gate_names = set(gates.values())

    # Trace the clock of each register bit, and check it against the record
    behind = {}
    for instance, (source, detail) in record.items():
        if instance not in cells:
            fail(f"register {instance} of the record is not in the netlist")
        clock = cells[instance][1].get("CLK")
        if clock in gates:
            behind[instance] = gates[clock]
        elif clock not in ports:
            fail(f"the clock of {instance} comes from neither a port nor a clock gate ({clock})")
        named = [word for word in detail.split() if word in gate_names]
        if named != ([behind[instance]] if instance in behind else []):
            fail(f"the record puts {instance} behind {named or 'no gate'}, "
                 f"the netlist behind {behind.get(instance, 'no gate')}")
    gated = sum(1 for gate in behind.values() if INSERTED_GATE.match(gate))

    # Group the enable bits without an inserted gate
    groups = collections.defaultdict(list)
    for instance, (source, _) in sorted(record.items()):
        if ENABLE_CELL.search(instance) and not INSERTED_GATE.match(behind.get(instance, "")):
            groups[register_of(source)].append(instance)
    if not groups:
        fail("no enable register is left on a multiplexer")

    # Give each group its reason
    small = SMALL.format(bits=args.min_bits)
    reasons = {}
    for group, members in groups.items():
        matched = [EXCEPTIONS[pattern] for pattern in patterns if fnmatch.fnmatchcase(group, pattern)]
        reasons[group] = matched[0] if matched else small if len(members) < args.min_bits else LATE
    for instance, gate in behind.items():
        source = record[instance][0]
        if INSERTED_GATE.match(gate) and any(fnmatch.fnmatchcase(source, pattern) for pattern in patterns):
            fail(f"{source} is an exception of synthesis but sits behind {gate}")

    # Check the counts of synthesis
    print(f"ungated: {len(inserted)} inserted clock gates, synthesis counts {counts['gates']}")
    print(f"ungated: {gated} register bits behind them, synthesis counts {counts['gated']}")
    if len(inserted) != counts["gates"] or gated != counts["gated"]:
        fail("the netlist and the synthesis counts of clock gates differ")
    bits = collections.Counter()
    for group, members in groups.items():
        bits[reasons[group]] += len(members)
    for reason, key in ((small, "small"), (LATE, "late")):
        state = "equal" if bits[reason] == counts[key] else "differs"
        print(f"ungated: {reason}: {bits[reason]} bits, synthesis counts {counts[key]} ({state})")

    # Write one line for each bit
    with open(args.output, "w") as stream:
        stream.write("# synthesis " + " ".join(f"{key}={value}" for key, value in counts.items()) + "\n")
        stream.write("# group\treason\tinstance\n")
        for group in sorted(groups):
            for instance in groups[group]:
                stream.write(f"{group}\t{reasons[group]}\t{instance}\n")
    print(f"ungated: {len(groups)} groups of {sum(bits.values())} bits written to {args.output}")


def read_tsv(path, width):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"{path}:{number} has {len(fields)} fields, not {width}")
            rows.append(fields)
    return rows


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_table(args):
    with open(args.groups) as stream:
        first = stream.readline()
    if not first.startswith("# synthesis "):
        fail(f"{args.groups} does not begin with the synthesis counts")
    counts = parse_counts(first[len("# synthesis "):])
    members = collections.defaultdict(int)
    reasons = {}
    for group, reason, _ in read_tsv(args.groups, 3):
        members[group] += 1
        reasons[group] = reason
    slacks = {}
    for group, bits, slack, pin in read_tsv(args.slack, 4):
        if group not in members or int(bits) != members[group]:
            fail(f"the slack file has {bits} bits of {group}, the list {members.get(group, 0)}")
        slacks[group] = (None if slack == "untimed" else float(slack), pin)
    missing = [group for group in members if group not in slacks]
    if missing:
        fail(f"no slack for {len(missing)} groups, such as {missing[0]}")

    # Order the reasons as the exceptions, then the small and the late groups
    order = list(dict.fromkeys(list(EXCEPTIONS.values()) + sorted(set(reasons.values()) - set(EXCEPTIONS.values()),
                                                                   key=lambda reason: reason == LATE)))
    summary, rows = [], []
    for reason in order:
        groups = [group for group in members if reasons[group] == reason]
        timed = [slacks[group][0] for group in groups if slacks[group][0] is not None]
        worst = f"{min(timed):+.1f}" if timed else "n/a"
        counted = counts["late"] if reason == LATE else counts["small"] if reason.startswith("under ") else "-"
        summary.append([reason, len(groups), sum(members[group] for group in groups), counted, worst])
        for group in sorted(groups, key=lambda group: (slacks[group][0] is None, slacks[group][0] or 0, group)):
            slack, pin = slacks[group]
            rows.append([f"``{group}``", members[group], reason, "untimed" if slack is None else f"{slack:+.1f}",
                         f"``{pin}``" if pin != "-" else "-"])
    worst_group = min((group for group in members if slacks[group][0] is not None),
                      key=lambda group: slacks[group][0], default=None)

    title = "Register groups left on hold multiplexers"
    introduction = (
        "Each group below is a register of the synthesized netlist whose enable bits are not behind a clock "
        "gate that synthesis inserted, so each bit keeps its hold multiplexer. Registers behind a lane's own "
        "clock gate alone count as left. The slack is the worst setup slack at the data pins of the group at "
        f"SS in the func mode, timed on {args.source}.")
    lines = [
        ".. Generated by scripts/ungated_groups.py (make ungated-groups); do not edit.",
        "",
        title,
        "=" * len(title),
        "",
    ]
    lines += textwrap.wrap(introduction, 86, break_on_hyphens=False) + [""]
    lines += rst_table(["Reason", "Groups", "Bits", "Synthesis bits", "Worst slack (ps)"], summary)

    # Compare with the counts of synthesis
    left = sum(row[2] for row in summary if row[3] != "-")
    counted = counts["small"] + counts["late"]
    comparison = (f"Synthesis put {counts['gates']:,} clock gates on {counts['gated']:,} register bits. "
                  "It counts the bits that it left without a gate by the sets of bits that share one enable, "
                  "and the table counts by register.")
    empty = [row[0] for row in summary if row[3] == "-" and row[1] == 0]
    if empty:
        comparison += f" No enable register falls under the {' or the '.join(empty)} exception."
    if left != counted:
        comparison += (f" Its counts hold {counted:,} bits in all, against the {left:,} bits that the table "
                       f"lists outside the exceptions, so {abs(left - counted):,} bits are in "
                       + ("neither of its counts." if left > counted else "its counts and not in the table."))
    lines += [""] + textwrap.wrap(comparison, 86, break_on_hyphens=False)
    if worst_group:
        lines += ["", f"The worst group is ``{worst_group}`` at {slacks[worst_group][0]:+.1f} ps."]
    lines += ["", "Groups", "------", ""]
    lines += rst_table(["Group", "Bits", "Reason", "Slack (ps)", "Worst pin"], rows)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for reason, groups, bits, _, worst in summary:
        print(f"ungated: {reason}: {groups} groups, {bits} bits, worst slack " + (f"{worst} ps" if worst != "n/a" else "n/a"))
    print(f"ungated: wrote {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    forms = parser.add_subparsers(dest="form", required=True)
    listing = forms.add_parser("list")
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--registers", required=True)
    listing.add_argument("--except", dest="exceptions", required=True)
    listing.add_argument("--min-bits", type=int, required=True)
    listing.add_argument("--counts", required=True)
    listing.add_argument("-o", "--output", required=True)
    table = forms.add_parser("table")
    table.add_argument("--groups", required=True)
    table.add_argument("--slack", required=True)
    table.add_argument("--source", required=True, help="layout and parasitics of the slack, for the text")
    table.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.form == "list":
        list_groups(args)
    else:
        write_table(args)


if __name__ == "__main__":
    main()
