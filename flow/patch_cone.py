#!/usr/bin/env python3
"""Write the functional patch of a routed level as a Tcl file.

The patch brings a level that was laid out from an older netlist to a newer synthesized netlist, for
registers whose next state changed. For each named register it copies the fan-in cone of one input
pin out of the new netlist: every gate back to register outputs and input ports, which the routed
level has by the same names. The patch stage (flow/patch.tcl) builds the gates in the database and
moves the register's pin onto the cone.

Usage: patch_cone.py --netlist NEW.v --liberty LIB ... --register NAME[/PIN] ... > patch.tcl

A cone that reaches anything else (a macro, a constant, an undriven net, a net with several drivers)
stops the script with an error, since the stage could not connect it.
"""

import argparse
import gzip
import re
import sys


def read_liberty(paths):
    """Return {cell: (output pins, sequential)} from Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = [set(), False]
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cells[cell][0].add(pin)
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    cells[cell][1] = True
                if re.search(r"clock_gating_integrated_cell", line):
                    cells[cell][1] = True
    return {name: (outputs, sequential) for name, (outputs, sequential) in cells.items()}


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    """Drop the escape of a Verilog identifier."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, liberty):
    """Return the cells, the net drivers and the input ports of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        sys.exit(f"patch_cone: {path} holds {len(modules)} modules, expected one flat module")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENT + r")\s*;", text, re.M):
        msb, lsb, name = match.groups()
        name = clean(name)
        if msb is None:
            inputs.add(name)
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                inputs.add(f"{name}[{bit}]")
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(" + IDENT + r"(?:\s*\[\d+\])?)\s*=\s*(" + IDENT +
                             r"(?:\s*\[\d+\])?|\d+'[bh][01xz]+)\s*;", text, re.M):
        aliases[re.sub(r"\s+", "", clean(match.group(1)))] = re.sub(r"\s+", "", clean(match.group(2)))
    cells = {}
    drivers = {}
    body = text.split(");", 1)[1]
    for match in re.finditer(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        name = clean(name)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()\s{}]+)(?:\s*\[\d+\])?|\{[^}]*\})?\s*\)", pins):
            net = net.strip()
            connections[pin] = net if net.startswith("{") else re.sub(r"\s+", "", clean(net))
        cells[name] = (master, connections)
        if master not in liberty:
            sys.exit(f"patch_cone: {master} of {name} is in no Liberty file given")
        outputs, _ = liberty[master]
        for pin, net in connections.items():
            if pin in outputs and net:
                # A bus is written as a concatenation, most significant bit first
                for bit in re.findall(r"(?:\\\S+|[^\s{},]+)", net):
                    drivers.setdefault(clean(bit), []).append((name, pin, master))
    return cells, drivers, inputs, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="Liberty of blocks and macros, which a cone must not reach")
    parser.add_argument("--register", nargs="+", required=True, help="register instance, or instance/pin (default D)")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    block_liberty = read_liberty(args.blocks)
    blocks = set(block_liberty)
    liberty.update(block_liberty)
    cells, drivers, inputs, aliases = read_netlist(args.netlist, liberty)

    targets = []
    copied = {}
    leaves = {}
    for entry in args.register:
        name, _, pin = entry.partition("/")
        pin = pin or "D"
        if name not in cells:
            sys.exit(f"patch_cone: no register {name} in {args.netlist}")
        master, connections = cells[name]
        if master not in liberty or not liberty[master][1]:
            sys.exit(f"patch_cone: {name} is a {master}, not a register")
        if pin not in connections or not connections[pin]:
            sys.exit(f"patch_cone: {name} has no connected pin {pin}")
        targets.append((name, pin, connections[pin]))

        # Walk the fan-in back to register outputs and input ports
        pending = [connections[pin]]
        seen = set()
        while pending:
            net = pending.pop()
            while net in aliases:
                net = aliases[net]
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"\d+'", net):
                sys.exit(f"patch_cone: the cone of {name} reaches the constant {net}")
            if net in inputs:
                leaves[net] = ("port", net, "")
                continue
            found = drivers.get(net, [])
            if len(found) != 1:
                sys.exit(f"patch_cone: net {net} in the cone of {name} has {len(found)} drivers")
            cell, out_pin, cell_master = found[0]
            if cell_master in blocks:
                sys.exit(f"patch_cone: the cone of {name} reaches the block or macro {cell}")
            if liberty[cell_master][1]:
                leaves[net] = ("inst", cell, out_pin)
                continue
            copied[cell] = cells[cell]
            for other_pin, other_net in cells[cell][1].items():
                if other_pin not in liberty[cell_master][0] and other_net:
                    pending.append(other_net)

    def brace(word):
        if "{" in word or "}" in word:
            sys.exit(f"patch_cone: cannot quote {word}")
        return "{" + word + "}"

    print(f"# Generated by flow/patch_cone.py from {args.netlist}. Do not edit.")
    print("# Fan-in cones of the patched registers: targets (register, pin, net), cells (name, master,")
    print("# pin and net pairs) and leaves (net, and the register pin or input port it is in the database)")
    print("set patch_targets {")
    for name, pin, net in targets:
        print(f"  {{{brace(name)} {pin} {brace(net)}}}")
    print("}")
    print("set patch_cells {")
    for name in sorted(copied):
        master, connections = copied[name]
        pairs = " ".join(f"{pin} {brace(net)}" for pin, net in sorted(connections.items()) if net)
        print(f"  {{{brace(name)} {master} {{{pairs}}}}}")
    print("}")
    print("set patch_leaves {")
    for net in sorted(leaves):
        kind, where, pin = leaves[net]
        print(f"  {{{brace(net)} {kind} {brace(where)} {pin}}}".rstrip())
    print("}")
    print(f"patch_cone: {len(targets)} registers, {len(copied)} cells, {len(leaves)} leaves", file=sys.stderr)


if __name__ == "__main__":
    main()
