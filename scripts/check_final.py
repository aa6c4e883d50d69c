#!/usr/bin/env python3
# Final timing and layout gate

import argparse
import fnmatch
import math
import os
import re
import sys

MODES = ("func", "shift")
SCENES = ("SS", "FF")
SIDES = ("setup", "hold")
LAYOUT_CHECKS = ("routing", "supply", "grid", "placement", "macros")
TIMING_HEADER = ["level", "mode", "scene", "check", "worst_ps", "tns_ps", "failing_endpoints"]
CHECKS_HEADER = ["level", "check", "count", "first"]
# Rows of signoff/pending that excuse a miss of this gate have keys such as final/oit_top/hold/func/FF,
# final/oit_bank/drc or final/oit_top/routing, and may hold * and ? as wildcards. The late kit update's
# levels are gated with --key-suffix _eco, so that their rows (final/oit_top_eco/...) excuse nothing
# of the frozen levels and the other way round.
PENDING_PREFIX = "final/"


class Unreadable(Exception):
    pass


def read_pending(path):
    rows = []
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            if not line.strip():
                continue
            fields = line.split(None, 1)
            if len(fields) < 2 or not fields[1].strip():
                raise Unreadable(f"{path}:{line_number}: a row needs a key and a reason: {line.rstrip()}")
            rows.append(fields[0])
    return [key for key in rows if key.startswith(PENDING_PREFIX)]


def read_table(path, header):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: the first line is not the header {' '.join(header)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{line_number}: {len(fields)} fields where {len(header)} are due: {line}")
        rows.append((line_number, dict(zip(header, fields))))
    return rows


def parse_number(path, line, text, integer=False):
    try:
        value = int(text) if integer else float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value) or (integer and value < 0):
        raise Unreadable(f"{path}:{line}: '{text}' is out of range")
    return value


def check_fresh(path, sources):
    for source in sources:
        if not os.path.isfile(source):
            raise Unreadable(f"{source} is missing")
        if os.path.getmtime(path) < os.path.getmtime(source):
            raise Unreadable(f"{path} is older than {source}; run the final timing again")


def timing_items(level, mode, path, sources):
    rows = read_table(path, TIMING_HEADER)
    check_fresh(path, sources)
    found = {}
    for line, row in rows:
        if row["level"] != level or row["mode"] != mode:
            raise Unreadable(f"{path}:{line}: the row is for {row['level']} in {row['mode']} mode")
        if row["scene"] not in SCENES or row["check"] not in SIDES:
            raise Unreadable(f"{path}:{line}: unknown scene or check {row['scene']} {row['check']}")
        item = (row["scene"], row["check"])
        if item in found:
            raise Unreadable(f"{path}:{line}: {row['scene']} {row['check']} is given twice")
        worst = parse_number(path, line, row["worst_ps"])
        total = parse_number(path, line, row["tns_ps"])
        failing = parse_number(path, line, row["failing_endpoints"], integer=True)
        # Slacks just under zero print as -0.00, so a failing endpoint only needs no positive worst slack
        if total > 0 or (failing and worst > 0) or (not failing and min(worst, total) < 0):
            raise Unreadable(f"{path}:{line}: the worst slack, TNS and failing endpoints disagree")
        found[item] = (worst, total, failing)
    items = []
    for scene in SCENES:
        for side in SIDES:
            if (scene, side) not in found:
                raise Unreadable(f"{path}: no {side} row at {scene}")
            worst, total, failing = found[(scene, side)]
            detail = f"worst {worst:.2f} ps, TNS {total:.2f} ps, {failing} failing endpoints"
            items.append((f"{PENDING_PREFIX}{level}/{side}/{mode}/{scene}", failing > 0 or worst < 0, detail))
    return items


def layout_items(level, path, sources):
    rows = read_table(path, CHECKS_HEADER)
    check_fresh(path, sources)
    found = {}
    for line, row in rows:
        if row["level"] != level:
            raise Unreadable(f"{path}:{line}: the row is for {row['level']}")
        if row["check"] not in LAYOUT_CHECKS:
            raise Unreadable(f"{path}:{line}: unknown check {row['check']}")
        if row["check"] in found:
            raise Unreadable(f"{path}:{line}: {row['check']} is given twice")
        count = parse_number(path, line, row["count"], integer=True)
        if (count > 0) != (row["first"] != "-"):
            raise Unreadable(f"{path}:{line}: the count and the first fault disagree")
        found[row["check"]] = (count, row["first"])
    items = []
    for check in LAYOUT_CHECKS:
        if check not in found:
            raise Unreadable(f"{path}: no {check} row")
        count, first = found[check]
        detail = f"{count} faults" + (f", first {first}" if count else "")
        items.append((f"{PENDING_PREFIX}{level}/{check}", count > 0, detail))
    return items


# The report holds one block a violation: a "violation type:" line and indented lines below it.
# The finish stage prints its own count of the same report, which must agree, so that an empty
# report counts as clean only when the check ran to its end.
def drc_item(level, report, log):
    if not os.path.isfile(report):
        raise Unreadable(f"{report} is missing")
    violations = 0
    with open(report) as file:
        for line_number, line in enumerate(file, 1):
            if not line.strip():
                continue
            if line.startswith("violation type:"):
                violations += 1
            elif not (line[0] in " \t" and violations):
                raise Unreadable(f"{report}:{line_number}: cannot read: {line.rstrip()}")
    if not os.path.isfile(log):
        raise Unreadable(f"{log} is missing")
    with open(log) as file:
        counts = re.findall(r"^Router violations after fill: (\d+)$", file.read(), re.M)
    if not counts:
        raise Unreadable(f"{log} has no router violation count")
    if int(counts[-1]) != violations:
        raise Unreadable(f"{report} holds {violations} violations where {log} counted {counts[-1]}")
    return (f"{PENDING_PREFIX}{level}/drc", violations > 0, f"{violations} router violations")


def main():
    parser = argparse.ArgumentParser(description="Gate on the final timing and layout of routed levels")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--layout", default="build", help="folder of the levels' databases and reports")
    parser.add_argument("--tables", help="folder of the levels' tables, by default the layout folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key-suffix", default="", help="added to the level's name in the pending keys")
    args = parser.parse_args()
    tables = args.tables or args.layout

    failures = 0
    try:
        pending = read_pending(args.pending)
    except (OSError, Unreadable) as error:
        print(f"check_final: FAIL, {error}")
        return 1
    used = set()

    for level in args.levels:
        database = os.path.join(args.layout, level)
        sources = [os.path.join(database, "6_final.odb"), os.path.join(database, "final.spef")]
        print(f"check_final: {level}")
        try:
            items = []
            for mode in MODES:
                path = os.path.join(tables, level, f"final_timing_{mode}.tsv")
                items += timing_items(level, mode, path, sources)
            items += layout_items(level, os.path.join(tables, level, "final_checks.tsv"), sources)
            items.append(drc_item(level, os.path.join(database, "6_final_drc.rpt"),
                                  os.path.join(database, "finish.log")))
        except (OSError, Unreadable) as error:
            print(f"check_final: FAIL, {error}")
            failures += 1
            continue
        prefix = f"{PENDING_PREFIX}{level}/"
        items = [(f"{PENDING_PREFIX}{level}{args.key_suffix}/{key[len(prefix):]}", failed, detail)
                 if key.startswith(prefix) else (key, failed, detail) for key, failed, detail in items]
        for key, failed, detail in items:
            excused = [row for row in pending if fnmatch.fnmatchcase(key, row)]
            if not failed:
                state = "pass"
            elif excused:
                state = "pending"
                used.update(excused)
            else:
                state = "FAIL"
                failures += 1
            print(f"  {state:8} {key:36} {detail}")

    for row in pending:
        if row not in used:
            print(f"check_final: note, pending row {row} excuses nothing that failed here")
    print(f"check_final: {'FAIL' if failures else 'PASS'}, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
