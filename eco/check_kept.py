#!/usr/bin/env python3
# Floorplan, macros and ports kept by an ECO

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


def log(text):
    print(f"check_kept: {text}", flush=True)


def statements(lines):
    """Statements of a DEF section, each joined onto one line up to its semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unreadable(f"a statement never ends: {' '.join(text)[:80]}")


def read_def(path):
    """Die, rows, tracks, macro placements and port statements of a DEF file."""
    found = {"die": None, "rows": [], "tracks": [], "macros": {}, "ports": {}, "cells": {}}
    sections = {"COMPONENTS": [], "PINS": []}
    current = None
    counts = {}
    last = ""
    try:
        file = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            if line.strip():
                last = line.strip()
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current:
                if word == "END":
                    current = None
                else:
                    sections[current].append(line)
                continue
            if word in sections:
                current = word
                counts[word] = int(line.split()[1])
            elif word == "DIEAREA":
                found["die"] = line.strip()
            elif word == "ROW":
                found["rows"].append(line.strip())
            elif word == "TRACKS":
                found["tracks"].append(line.strip())
    if current:
        raise Unreadable(f"{path}: the {current} section never ends")
    if last != "END DESIGN":
        raise Unreadable(f"{path}: the file ends before END DESIGN")
    if found["die"] is None or not found["rows"]:
        raise Unreadable(f"{path}: no DIEAREA or no ROW")
    for name in sections:
        if name not in counts:
            raise Unreadable(f"{path}: no {name} section")

    components = 0
    for statement in statements(sections["COMPONENTS"]):
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise Unreadable(f"{path}: cannot read the component {statement[:80]}")
        components += 1
        place = re.search(r"\+ (FIXED|COVER|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if STANDARD_CELL.search(fields[2]):
            if place and not fields[2].startswith("FILLER"):
                found["cells"][fields[1]] = (fields[2],) + place.groups()[1:]
            continue
        if not place:
            raise Unreadable(f"{path}: the macro {fields[1]} has no place")
        found["macros"][fields[1]] = (fields[2],) + place.groups()
    for statement in statements(sections["PINS"]):
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 2:
            raise Unreadable(f"{path}: cannot read the pin {statement[:80]}")
        found["ports"][fields[1]] = statement
    if components != counts["COMPONENTS"] or len(found["ports"]) != counts["PINS"]:
        raise Unreadable(f"{path}: {components} components and {len(found['ports'])} pins where the header gives "
                         f"{counts['COMPONENTS']} and {counts['PINS']}")
    if not found["macros"]:
        raise Unreadable(f"{path}: no macro")
    return found


def compare(before, after):
    faults = []
    if before["die"] != after["die"]:
        faults.append(f"die area {before['die']} became {after['die']}")
    for kind in ("rows", "tracks"):
        if before[kind] != after[kind]:
            changed = [new for old, new in zip(before[kind], after[kind]) if old != new]
            faults.append(f"{kind}: {len(before[kind])} before, {len(after[kind])} after, first changed "
                          f"{changed[0] if changed else 'none'}")
    for kind in ("macros", "ports"):
        for name in sorted(set(before[kind]) | set(after[kind])):
            old, new = before[kind].get(name), after[kind].get(name)
            if old is None:
                faults.append(f"{kind[:-1]} {name} was added")
            elif new is None:
                faults.append(f"{kind[:-1]} {name} was removed")
            elif old != new:
                faults.append(f"{kind[:-1]} {name} changed")
    return faults


def cell_changes(before, after):
    """Standard cells, fillers left out, added, removed, resized and moved."""
    old, new = before["cells"], after["cells"]
    shared = set(old) & set(new)
    resized = sum(old[name][0] != new[name][0] for name in shared)
    moved = sum(old[name][0] == new[name][0] and old[name][1:] != new[name][1:] for name in shared)
    return len(set(new) - set(old)), len(set(old) - set(new)), resized, moved


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO kept the floorplan, macros and ports")
    parser.add_argument("pairs", nargs="+", metavar="LEVEL=BEFORE.def:AFTER.def")
    args = parser.parse_args()
    failed = False
    for pair in args.pairs:
        level, _, paths = pair.partition("=")
        before_path, _, after_path = paths.partition(":")
        if not level or not before_path or not after_path:
            log(f"FAIL: cannot read the argument {pair}")
            return 1
        try:
            before, after = read_def(before_path), read_def(after_path)
        except Unreadable as error:
            log(f"FAIL: {error}")
            failed = True
            continue
        faults = compare(before, after)
        added, removed, resized, moved = cell_changes(before, after)
        log(f"{level}: {len(after['cells'])} standard cells without fillers, {added} added, {removed} removed, "
            f"{resized} resized, {moved} moved")
        log(f"{level}: {len(before['rows'])} rows, {len(before['macros'])} macros, {len(before['ports'])} ports "
            f"compared, {len(faults)} changed")
        for fault in faults[:10]:
            log(f"  {level} {fault}")
        failed |= bool(faults)
    log("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
