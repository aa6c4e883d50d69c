#!/usr/bin/env python3
# Net capacitance before and after the kit update

import argparse
import re
import sys
from pathlib import Path

# A net of the upper group still reaches its pins through M1 to M3, so it needs only most of its
# length on M4 to M7.
GROUPS = {
    "M1-M3": (("M1", "M2", "M3"), 1.0),
    "M4-M7": (("M4", "M5", "M6", "M7"), 0.9),
}
UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


class CompareError(Exception):
    pass


def log(text):
    print(f"compare_caps: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_lengths(path):
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 3 or len(fields) % 2 == 0:
            raise CompareError(f"{path}:{number}: unparsed line {line!r}")
        lengths[plain(fields[0])] = {fields[index]: float(fields[index + 1]) for index in range(1, len(fields), 2)}
    if not lengths:
        raise CompareError(f"{path}: no net")
    return lengths


def read_spef(path):
    """{net: (ground fF, coupling fF)} from the *CAP sections."""
    text = path.read_text()
    unit = re.search(r'^\*C_UNIT\s+([\d.]+)\s+(\w+)', text, re.M)
    if not unit or unit.group(2).upper() not in UNITS_FF:
        raise CompareError(f"{path}: no *C_UNIT that this script knows")
    scale = float(unit.group(1)) * UNITS_FF[unit.group(2).upper()]
    names = dict(re.findall(r'^(\*\d+)\s+(\S+)$', text.split("*D_NET", 1)[0], re.M))
    nets = {}
    for block in text.split("\n*D_NET ")[1:]:
        header, _, body = block.partition("\n")
        key = header.split()[0]
        name = plain(names.get(key, key))
        section = re.search(r'^\*CAP\n(.*?)^\*(RES|END)', body, re.M | re.S)
        ground = coupling = 0.0
        for line in section.group(1).splitlines() if section else []:
            fields = line.split()
            if len(fields) == 3:
                ground += float(fields[2]) * scale
            elif len(fields) == 4:
                coupling += float(fields[3]) * scale
            else:
                raise CompareError(f"{path}: unparsed capacitance line {line!r} of net {name}")
        nets[name] = (ground, coupling)
    if not nets:
        raise CompareError(f"{path}: no *D_NET")
    return nets


def share(lengths, layers):
    total = sum(lengths.values())
    return sum(lengths.get(layer, 0.0) for layer in layers) / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Compare net capacitance of two extractions.")
    parser.add_argument("--lengths", required=True, type=Path)
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--nets", type=int, default=4, help="nets shown for each layer group")
    options = parser.parse_args()
    for path in (options.lengths, options.before, options.after):
        if not path.is_file():
            raise CompareError(f"missing {path}")

    lengths = read_lengths(options.lengths)
    before, after = read_spef(options.before), read_spef(options.after)
    log(f"{len(lengths)} routed nets, {len(before)} and {len(after)} extracted")

    # Take the longest nets that lie almost wholly in each group
    print(f"{'group':6s} {'net':44s} {'um':>7s} {'share':>6s} {'before fF':>10s} {'after fF':>10s} {'ratio':>7s}")
    totals = []
    for group, (layers, least) in GROUPS.items():
        members = [name for name, by_layer in lengths.items()
                   if share(by_layer, layers) >= least and name in before and name in after]
        if not members:
            raise CompareError(f"no net lies in {group}")
        members.sort(key=lambda name: (-sum(lengths[name].values()), name))
        for name in members[:options.nets]:
            old, new = sum(before[name]), sum(after[name])
            print(f"{group:6s} {name[:44]:44s} {sum(lengths[name].values()):7.1f} {share(lengths[name], layers):6.1%} "
                  f"{old:10.3f} {new:10.3f} {new / old:7.4f}")
        old = sum(sum(before[name]) for name in members)
        new = sum(sum(after[name]) for name in members)
        old_coupling = sum(before[name][1] for name in members)
        new_coupling = sum(after[name][1] for name in members)
        totals.append((f"all {group}", len(members), old, new, old_coupling, new_coupling))
    common = [name for name in before if name in after]
    totals.append(("all nets", len(common), sum(sum(before[name]) for name in common), sum(sum(after[name]) for name in common),
                   sum(before[name][1] for name in common), sum(after[name][1] for name in common)))

    print()
    print(f"{'nets':12s} {'count':>7s} {'before fF':>12s} {'after fF':>12s} {'ratio':>7s} {'coupling ratio':>15s}")
    for label, count, old, new, old_coupling, new_coupling in totals:
        print(f"{label:12s} {count:7d} {old:12.1f} {new:12.1f} {new / old:7.4f} {new_coupling / old_coupling:15.4f}")


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        log(f"FAIL: {error}")
        sys.exit(1)
