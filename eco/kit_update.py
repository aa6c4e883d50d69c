#!/usr/bin/env python3
# Late kit update

import argparse
import gzip
import hashlib
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

FAMILIES = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SEQ": "220123.lib",
    "SIMPLE": "211120.lib.gz",
}
VTS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
LOWER_LAYERS = ("M1", "M2", "M3")
UPPER_LAYERS = ("M4", "M5", "M6", "M7")
LOWER_SCALE = 1.12
UPPER_SCALE = 1.08
BAN_RULES = (
    "xp33 drive",
    "AOI of six or more inputs",
    "OAI of six or more inputs",
)


class UpdateError(Exception):
    pass


def log(text):
    print(f"kit_update: {text}", flush=True)


def scale_of(layer):
    if layer in LOWER_LAYERS:
        return LOWER_SCALE
    if layer in UPPER_LAYERS:
        return UPPER_SCALE
    return 1.0


def liberty_name(family, vt, corner):
    return f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{FAMILIES[family]}"


def read_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode()


def write_text(path, text):
    data = text.encode()
    if path.suffix == ".gz":
        # mtime 0 keeps a rerun byte for byte the same
        data = gzip.compress(data, compresslevel=6, mtime=0)
    # Write beside the file and rename, so that a reader never sees half a file
    partial = path.with_name(path.name + ".partial")
    partial.write_bytes(data)
    partial.replace(path)


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# Liberty groups

TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|//[^\n]*|[{};]', re.S)
HEADER = re.compile(r'(\w+)\s*\(([^()]*)\)\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+\s*:\s*[^:;{}()]+)?$')
COMMENT = re.compile(r'/\*.*?\*/|//[^\n]*', re.S)
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')


def groups(text, path):
    """Each group as (depth, kind, name, start, end), where start is where its header begins."""
    found = []
    stack = []
    mark = 0
    for token in TOKEN.finditer(text):
        word = token.group()
        if word == ";":
            mark = token.end()
        elif word == "{":
            # Blank out comments in place, so that offsets still point into the text
            header = COMMENT.sub(lambda comment: " " * len(comment.group()), text[mark:token.start()])
            match = HEADER.search(header)
            # Some of the kit's simple attributes end at the line without a semicolon
            before = header[:match.start()].splitlines() if match else []
            if not match or not all(ATTRIBUTE.match(line) for line in before):
                line = text.count("\n", 0, token.start()) + 1
                raise UpdateError(f"{path}:{line}: unparsed group header {header.strip()[:60]!r}")
            name = match.group(2).split(",")[0].strip().strip('"')
            stack.append((match.group(1), name, mark + match.start()))
            mark = token.end()
        elif word == "}":
            if not stack:
                line = text.count("\n", 0, token.start()) + 1
                raise UpdateError(f"{path}:{line}: '}}' closes no group")
            kind, name, start = stack.pop()
            found.append((len(stack), kind, name, start, token.end()))
            mark = token.end()
    if stack:
        raise UpdateError(f"{path}: group {stack[-1][0]} ({stack[-1][1]}) is never closed")
    return found


def read_cells(text, path):
    """{cell name: (start, end, input count)} of the library's cells."""
    found = groups(text, path)
    libraries = [group for group in found if group[0] == 0]
    if len(libraries) != 1 or libraries[0][1] != "library":
        raise UpdateError(f"{path}: expected one library group, found {[group[1] for group in libraries]}")
    cells = {}
    for depth, kind, name, start, end in found:
        if depth == 1 and kind == "cell":
            cells[name] = [start, end, 0]
    if not cells:
        raise UpdateError(f"{path}: no cell group")
    spans = sorted((value[0], value[1], name) for name, value in cells.items())
    for depth, kind, name, start, end in found:
        if depth != 2 or kind != "pin":
            continue
        owner = next((cell for first, last, cell in spans if first <= start < last), None)
        direction = DIRECTION.search(text, start, end)
        if owner is None or direction is None:
            line = text.count("\n", 0, start) + 1
            raise UpdateError(f"{path}:{line}: pin {name} has no cell or no direction")
        if direction.group(1) == "input":
            cells[owner][2] += 1
    return {name: tuple(value) for name, value in cells.items()}


def broken_rules(name, inputs):
    rules = []
    if "xp33_" in name:
        rules.append(BAN_RULES[0])
    if name.startswith("AOI") and inputs >= 6:
        rules.append(BAN_RULES[1])
    if name.startswith("OAI") and inputs >= 6:
        rules.append(BAN_RULES[2])
    return rules


def update_liberty(job):
    source, target = job
    text = read_text(source)
    cells = read_cells(text, source)
    banned = {name: broken_rules(name, inputs) for name, (_, _, inputs) in cells.items()}
    banned = {name: rules for name, rules in banned.items() if rules}

    # Cut each banned cell with the blank line after it
    pieces = []
    cursor = 0
    for name in sorted(banned, key=lambda cell: cells[cell][0]):
        start, end, _ = cells[name]
        pieces.append(text[cursor:start])
        cursor = end
        while cursor < len(text) and text[cursor] in " \t":
            cursor += 1
        if text.startswith("\n", cursor):
            cursor += 1
    pieces.append(text[cursor:])
    updated = "".join(pieces)

    # Read the copy back before it counts
    kept = read_cells(updated, target)
    if set(kept) != set(cells) - set(banned):
        raise UpdateError(f"{target}: the copy holds other cells than the kit's less the banned ones")
    write_text(target, updated)
    return source.name, len(cells), banned


# Layer parasitics of the flow

LAYER_RC = re.compile(r'^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$')
VIA_RC = re.compile(r'^set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+\s*$')
WIRE_RC = re.compile(r'^set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$')


def update_layer_rc(source, target):
    lines = source.read_text().splitlines()
    layers = {}
    for line in lines:
        match = LAYER_RC.match(line.strip())
        if match:
            layers[match.group(1)] = float(match.group(3))
    missing = [layer for layer in LOWER_LAYERS + UPPER_LAYERS if layer not in layers]
    if missing:
        raise UpdateError(f"{source}: no set_layer_rc for {', '.join(missing)}")

    # The -signal and -clock estimates are no layer's own. Each is raised as much as the summed
    # capacitance of the layers that the levels route that kind of net on (signals M2 to M7,
    # clocks M4 to M7).
    averages = {}
    for kind, names in (("-signal", ("M2", "M3") + UPPER_LAYERS), ("-clock", UPPER_LAYERS)):
        before = sum(layers[name] for name in names)
        after = sum(layers[name] * scale_of(name) for name in names)
        averages[kind] = after / before

    written = []
    changes = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        layer_rc, wire_rc = LAYER_RC.match(text), WIRE_RC.match(text)
        if layer_rc:
            layer, resistance, capacitance = layer_rc.groups()
            scale = scale_of(layer)
            new = float(capacitance) * scale
            written.append(f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {new:.5E}")
            changes.append((layer, float(capacitance), new, scale))
        elif wire_rc:
            kind, resistance, capacitance = wire_rc.groups()
            new = float(capacitance) * averages[kind]
            written.append(f"set_wire_rc {kind} -resistance {resistance} -capacitance {new:.5E}")
            changes.append((f"wire {kind[1:]}", float(capacitance), new, averages[kind]))
        elif not text or text.startswith("#") or VIA_RC.match(text):
            written.append(line)
        else:
            raise UpdateError(f"{source}:{number}: unparsed line {text!r}")
    header = [
        "# Layer parasitics of the updated kit",
        f"# Wire capacitance x{LOWER_SCALE} on M1 to M3 and x{UPPER_SCALE} on M4 to M7, from {source}",
        "",
    ]
    write_text(target, "\n".join(header + written) + "\n")
    return changes


# Extraction rules

METAL = re.compile(r'^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$')
TABLE = re.compile(r'^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?$')
WIDTH = re.compile(r'^WIDTH Table (\d+) entries:(\s+[-0-9.eE+]+)*$')
DIST = re.compile(r'^DIST count (\d+) width ([-0-9.eE+]+)$')
PREAMBLE = re.compile(r'^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate( +[-0-9.eE+]+)+|'
                      r'DensityModel \d+|END DensityModel \d+)$')


def update_rules(source, target):
    """Scale the coupling and fringe columns of every capacitance table of M1 to M7.

    A DIST row reads: spacing, coupling capacitance, fringe capacitance, resistance, all per unit
    length. RESOVER tables give resistance against two spacings and hold no capacitance.
    """
    lines = source.read_text().splitlines()
    written = []
    counts = {}
    table = None
    rows_left = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{source}:{number}"
        if rows_left:
            fields = text.split()
            if len(fields) != 4:
                raise UpdateError(f"{where}: a DIST row needs 4 numbers, not {text!r}")
            try:
                values = [float(field) for field in fields]
            except ValueError:
                raise UpdateError(f"{where}: unparsed DIST row {text!r}") from None
            layer, kind = table
            scale = scale_of(layer)
            if kind != "RESOVER" and scale != 1.0:
                fields[1] = f"{values[1] * scale:g}"
                fields[2] = f"{values[2] * scale:g}"
                counts[layer] = counts.get(layer, 0) + 1
            written.append(" ".join(fields))
            rows_left -= 1
            continue
        table_match, dist_match = TABLE.match(text), DIST.match(text)
        if table_match:
            # Rule layers count routing levels, which on this kit are M1 to M9 and then Pad
            table = (f"M{table_match.group(1)}", table_match.group(2))
        elif dist_match:
            if table is None:
                raise UpdateError(f"{where}: DIST outside a table")
            rows_left = int(dist_match.group(1))
        elif text == "END DIST":
            table = None
        elif not (not text or METAL.match(text) or WIDTH.match(text) or PREAMBLE.match(text)):
            raise UpdateError(f"{where}: unparsed line {text!r}")
        written.append(line)
    if rows_left:
        raise UpdateError(f"{source}: the last DIST table is {rows_left} rows short")
    missing = [layer for layer in LOWER_LAYERS + UPPER_LAYERS if not counts.get(layer)]
    if missing:
        raise UpdateError(f"{source}: no capacitance table for {', '.join(missing)}")
    write_text(target, "\n".join(written) + "\n")
    return counts


# Whole update

def main():
    parser = argparse.ArgumentParser(description="Write the updated kit into a build folder.")
    parser.add_argument("--kit", required=True, type=Path, help="installed platform folder (asap7)")
    parser.add_argument("--out", required=True, type=Path, help="folder for the updated kit")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    kit, out = options.kit, options.out

    # Refuse an update in place
    real_kit, real_out = kit.resolve(), out.resolve()
    if real_out == real_kit or real_kit in real_out.parents or real_out in real_kit.parents:
        raise UpdateError(f"{out} and the installed kit {kit} must not hold one another")

    # Find every file before writing any
    layer_rc = kit / "setRC.tcl"
    rules = kit / "rcx_patterns.rules"
    libraries = [(family, vt, corner, kit / "lib" / "NLDM" / liberty_name(family, vt, corner))
                 for corner in CORNERS for vt in VTS for family in FAMILIES]
    missing = [path for path in [layer_rc, rules] + [entry[3] for entry in libraries] if not path.is_file()]
    if missing:
        raise UpdateError("missing in the kit: " + ", ".join(str(path) for path in missing))
    before = {path: sha256(path) for path in [layer_rc, rules] + [entry[3] for entry in libraries]}
    (out / "lib").mkdir(parents=True, exist_ok=True)
    for stale in ("banned_cells.txt", "dont_use.tcl", "kit_update.txt"):
        (out / stale).unlink(missing_ok=True)

    # Liberty
    log(f"removing banned cells from {len(libraries)} Liberty files, {options.jobs} at a time")
    jobs = [(path, out / "lib" / path.name) for _, _, _, path in libraries]
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        results = dict(zip([path for path, _ in jobs], pool.map(update_liberty, jobs)))
    banned = {}
    per_library = {}
    for family, vt, corner, path in libraries:
        name, total, removed = results[path]
        per_library[(vt, corner, family)] = (name, total, removed)
        log(f"{name}: {total} cells, {len(removed)} banned")
        for cell, rules_broken in removed.items():
            banned.setdefault(cell, set()).update(rules_broken)

    # Each rule must match in every Vt and corner
    unmatched = []
    for vt in VTS:
        for corner in CORNERS:
            found = set()
            for family in FAMILIES:
                for rules_broken in per_library[(vt, corner, family)][2].values():
                    found.update(rules_broken)
            unmatched += [f"'{rule}' in {vt} {corner}" for rule in BAN_RULES if rule not in found]
    if unmatched:
        raise UpdateError("banned patterns that match no cell: " + "; ".join(unmatched))

    # Layer parasitics and extraction rules
    log(f"scaling {layer_rc.name}")
    rc_changes = update_layer_rc(layer_rc, out / "setRC.tcl")
    for name, old, new, scale in rc_changes:
        if scale != 1.0:
            log(f"  {name:12s} {old:.5E} -> {new:.5E} fF/um (x{scale:.4f})")
    log(f"scaling {rules.name}")
    rows = update_rules(rules, out / "rcx_patterns.rules")
    for layer in sorted(rows, key=lambda name: int(name[1:])):
        log(f"  {layer}: {rows[layer]} rows x{scale_of(layer)}")

    # Lists for the flow and for the netlist check
    names = sorted(banned)
    write_text(out / "banned_cells.txt", "\n".join(names) + "\n")
    lines = ["# Cells that the updated kit bans", "set_dont_use {"]
    lines += [f"  {name}" for name in names]
    lines += ["}"]
    write_text(out / "dont_use.tcl", "\n".join(lines) + "\n")

    # The kit must be as it was
    changed = [str(path) for path, digest in before.items() if sha256(path) != digest]
    if changed:
        raise UpdateError("the installed kit changed during the update: " + ", ".join(changed))

    summary = [f"kit {kit}", f"banned cells {len(names)}"]
    for rule in BAN_RULES:
        summary.append(f"  {rule}: {sum(1 for rules_broken in banned.values() if rule in rules_broken)}")
    for name, old, new, scale in rc_changes:
        summary.append(f"layer rc {name} {old:.5E} {new:.5E} x{scale:.4f}")
    for layer in sorted(rows, key=lambda name: int(name[1:])):
        summary.append(f"rules {layer} {rows[layer]} rows x{scale_of(layer)}")
    for path, digest in before.items():
        summary.append(f"source {path.name} {digest}")
    write_text(out / "kit_update.txt", "\n".join(summary) + "\n")
    log(f"{len(names)} banned cells written to {out / 'banned_cells.txt'}")
    log("PASS")


if __name__ == "__main__":
    try:
        main()
    except UpdateError as error:
        log(f"FAIL: {error}")
        sys.exit(1)
