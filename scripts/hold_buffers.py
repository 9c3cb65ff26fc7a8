#!/usr/bin/env python3
# Hold buffers by what they end at

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["scan", "flop", "logic", "sram", "port", "mixed"]
TITLES = {
    "scan": "scan inputs (SI of a scan flop)",
    "flop": "flop data inputs (D and the like)",
    "logic": "logic inputs",
    "sram": "SRAM input pins",
    "port": "output ports",
    "mixed": "loads of more than one class",
}


def say(message):
    print(f"hold_buffers: {message}", flush=True)


def fail(message):
    print(f"FAIL hold_buffers: {message}", flush=True)
    sys.exit(1)


def read_lef_pins(paths):
    """Give each macro's pin directions and whether it is sequential."""
    pins = {}
    for path in paths:
        macro = pin = None
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not pins:
        fail("no MACRO in the LEF files")
    return pins


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Give instance masters, net connections and output port names of a DEF."""
    masters, nets, outputs = {}, defaultdict(list), set()
    section, statement, ended = None, [], set()
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section, statement = None, []
                continue
            if section not in ("COMPONENTS", "NETS", "PINS"):
                continue
            statement += words
            if not statement[-1].endswith(";"):
                continue
            if statement[0] != "-":
                fail(f"{path}: a {section} statement does not begin with '-': {' '.join(statement[:6])}")
            if section == "COMPONENTS":
                masters[plain(statement[1])] = statement[2]
            elif section == "PINS":
                if "DIRECTION" in statement and statement[statement.index("DIRECTION") + 1] == "OUTPUT":
                    outputs.add(plain(statement[1]))
            else:
                net = plain(statement[1])
                index = 2
                while index < len(statement) and statement[index] == "(":
                    close = statement.index(")", index)
                    owner, pin = statement[index + 1], statement[index + 2]
                    nets[net].append(("port", plain(pin)) if owner == "PIN" else (plain(owner), pin))
                    index = close + 1
            statement = []
    for needed in ("COMPONENTS", "NETS", "PINS"):
        if needed not in ended:
            fail(f"{path}: no complete {needed} section")
    return masters, nets, outputs


def read_verilog(path):
    """Give instance masters, net connections and output port names of a flat netlist."""
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    modules = re.findall(r"\bmodule\s+(" + identifier + r").*?\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, not one flat module")
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, flags=re.S).group(1)
    masters, nets, outputs = {}, defaultdict(list), set()
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "inout", "wire", "tri", "supply0", "supply1"):
            continue
        if head == "output":
            for name in re.findall(identifier, re.sub(r"^output\s*(\[[^\]]*\])?", "", statement)):
                outputs.add(plain(name.strip()))
            continue
        if head == "assign":
            match = re.fullmatch(r"assign\s+(" + identifier + r"(?:\s*\[\d+\])?)\s*=\s*(" + identifier
                                 + r"(?:\s*\[\d+\])?)", statement, flags=re.S)
            if not match:
                fail(f"{path}: cannot read '{statement[:80]}'")
            left, right = (plain(re.sub(r"\s+", "", side)) for side in match.groups())
            if root(left) != root(right):
                alias[root(left)] = root(right)
            continue
        match = re.fullmatch(r"(" + identifier + r")\s*(" + identifier + r")\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        master, name, ports = match.group(1).strip(), plain(match.group(2).strip()), match.group(3)
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
            if net.startswith("{"):
                # Give a concatenation's parts to the bus pin's bits, the first part the highest bit
                parts = [part.strip() for part in net.strip("{}").split(",")]
                for bit, part in enumerate(reversed(parts)):
                    nets[plain(re.sub(r"\s+", "", part))].append((name, f"{pin}[{bit}]"))
            elif net:
                nets[plain(re.sub(r"\s+", "", net))].append((name, pin))
    merged = defaultdict(list)
    for net, pins in nets.items():
        merged[root(net)] += pins
    for port in outputs:
        merged[root(port)].append(("port", port))
    return masters, merged, outputs


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the loads that their chains end at")
    parser.add_argument("layout", help="DEF or flat Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF; repeat")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of hold buffers")
    parser.add_argument("--scan-flops", default=r"SDF\w*", help="masters whose SI pin is a scan input")
    parser.add_argument("--through", default=r"(BUF|INV|HB)\w*",
                        help="masters of other buffers and inverters that a chain is followed through")
    parser.add_argument("--flops", default=r"(SDF|DFF|DHL|DLL|ICG|ASYNC)\w*", help="sequential masters")
    parser.add_argument("--srams", default=r"fakeram\w*", help="SRAM masters")
    parser.add_argument("--list", help="write each buffer with its class and final loads to this file")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    try:
        if re.search(r"\.def(\.gz)?$", args.layout):
            masters, nets, outputs = read_def(args.layout)
        else:
            masters, nets, outputs = read_verilog(args.layout)
    except OSError as error:
        fail(f"cannot read {args.layout}: {error}")
    except (ValueError, IndexError) as error:
        fail(f"{args.layout} could not be parsed: {error}")
    if not masters:
        fail(f"{args.layout} holds no instances")
    say(f"{args.layout}: {len(masters)} instances, {len(nets)} nets")

    # Find the hold buffers, each a cell with one input and one output
    pattern = re.compile(args.pattern)
    buffers = sorted(name for name in masters if pattern.fullmatch(name))
    if not buffers:
        fail(f"no instance named {args.pattern} in {args.layout}")
    unknown = sorted({masters[name] for name in masters if masters[name] not in directions})
    if unknown:
        fail(f"{len(unknown)} masters have no LEF, such as {unknown[0]}")
    for name in buffers:
        kinds = Counter(directions[masters[name]].get(pin) for pin in directions[masters[name]]
                        if pin not in ("VDD", "VSS"))
        if kinds.get("input") != 1 or kinds.get("output") != 1:
            fail(f"{name} ({masters[name]}) is no buffer")
    say(f"{len(buffers)} hold buffers ({args.pattern}), masters "
        + ", ".join(f"{master} {count}" for master, count in Counter(masters[name] for name in buffers).most_common()))

    # Index each instance's output net and each net's loads
    output_net, loads = {}, {}
    for net, pins in nets.items():
        sinks = []
        for owner, pin in pins:
            if owner == "port":
                if pin in outputs:
                    sinks.append((owner, pin))
                continue
            direction = directions[masters[owner]].get(pin) if owner in masters else None
            if direction is None:
                fail(f"net {net} reaches {owner}/{pin}, which has no such instance or LEF pin")
            if direction == "output":
                output_net[owner] = net
            elif direction == "input":
                sinks.append((owner, pin))
        loads[net] = sinks

    def classify(owner, pin):
        if owner == "port":
            return "port"
        master = masters[owner]
        if re.fullmatch(args.srams, master):
            return "sram"
        if re.fullmatch(args.scan_flops, master) and pin == "SI":
            return "scan"
        if re.fullmatch(args.flops, master):
            return "flop"
        return "logic"

    # Follow each buffer through the buffers and inverters behind it to its final loads
    # A hold buffer ahead of an SRAM pin often feeds the inverter of a flop with an
    # inverted output, so inverters are followed too.
    members = set(buffers)
    through = re.compile(args.through)
    finals = {}

    def final_loads(name, seen):
        if name in finals:
            return finals[name]
        if name in seen:
            fail(f"the buffers behind {name} form a loop")
        net = output_net.get(name)
        if net is None or not loads.get(net):
            if name in members:
                fail(f"hold buffer {name} drives no load")
            return {(name, "(unloaded)")}
        result = set()
        for owner, pin in loads[net]:
            if owner in members or (owner != "port" and through.fullmatch(masters[owner])):
                result |= final_loads(owner, seen | {name})
            else:
                result.add((owner, pin))
        finals[name] = result
        return result

    counts = Counter()
    load_counts = Counter()
    heads = 0
    driven_by_buffer = {owner for name in buffers for owner, _ in loads.get(output_net.get(name), []) if owner in members}
    rows = []
    for name in buffers:
        ends = final_loads(name, set())
        classes = {classify(owner, pin) for owner, pin in ends}
        kind = classes.pop() if len(classes) == 1 else "mixed"
        counts[kind] += 1
        if name not in driven_by_buffer:
            heads += 1
            for owner, pin in ends:
                load_counts[classify(owner, pin)] += 1
        rows.append((name, masters[name], kind, " ".join(sorted(f"{owner}/{pin}" for owner, pin in ends))))
    if args.list:
        with open(args.list, "w") as stream:
            stream.write("buffer\tmaster\tclass\tfinal loads\n")
            stream.writelines("\t".join(row) + "\n" for row in rows)
        say(f"list written to {args.list}")

    # Print the counts
    say(f"{heads} chains, {len(buffers)} buffers")
    print(f"{'Ends at':<42} {'buffers':>8} {'chain ends':>10}")
    for kind in CLASSES:
        if counts[kind] or kind in ("scan", "flop", "logic", "sram"):
            print(f"{TITLES[kind]:<42} {counts[kind]:>8} {load_counts[kind] if kind != 'mixed' else '':>10}")
    print(f"{'total':<42} {len(buffers):>8} {sum(load_counts.values()):>10}")

    # Count the buffers ahead of each SRAM
    by_sram = Counter()
    for name in buffers:
        for owner in {owner for owner, pin in finals[name] if classify(owner, pin) == "sram"}:
            by_sram[owner] += 1
    for owner, count in sorted(by_sram.items()):
        say(f"SRAM {owner} ({masters[owner]}): {count} buffers")


if __name__ == "__main__":
    main()
