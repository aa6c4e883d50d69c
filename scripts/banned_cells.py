#!/usr/bin/env python3
# Banned cells in the netlists

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|`[^\n]*|\d+\'[sS]?[bBoOdDhH][\w?]+|[-+]?\d[\w.]*|"(?:\\.|[^"\\])*"|\S', re.S)
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "integer", "genvar"}


class NetlistError(Exception):
    pass


def log(text):
    print(f"banned_cells: {text}", flush=True)


def read_banned(path):
    if not path.is_file():
        raise NetlistError(f"missing banned list {path}")
    names = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if not re.fullmatch(r'[A-Za-z_]\w*', text):
            raise NetlistError(f"{path}:{number}: unparsed cell name {text!r}")
        names.add(text)
    if not names:
        raise NetlistError(f"{path} names no cell")
    return names


def skip_parentheses(tokens, index, path):
    """Index after the parenthesis that closes the one at index."""
    depth = 0
    while index < len(tokens):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError(f"{path}: a parenthesis is never closed")


def instances(path):
    """Counter of the masters that the netlist instantiates, over every module."""
    if not path.is_file():
        raise NetlistError(f"missing netlist {path}")
    tokens = [token.group() for token in TOKEN.finditer(COMMENT.sub(" ", path.read_text()))]
    try:
        masters, modules, inside = count_masters(tokens, path)
    except (IndexError, ValueError):
        raise NetlistError(f"{path}: the file ends inside a statement") from None
    if not modules or inside:
        raise NetlistError(f"{path}: no complete module")
    if not masters:
        raise NetlistError(f"{path}: no instance")
    return masters


def count_masters(tokens, path):
    masters = Counter()
    modules = 0
    index = 0
    inside = False
    while index < len(tokens):
        word = tokens[index]
        if word.startswith("`"):
            index += 1
        elif word == "module" and not inside:
            modules += 1
            inside = True
            index = tokens.index(";", index) + 1
        elif word == "endmodule" and inside:
            inside = False
            index += 1
        elif not inside:
            raise NetlistError(f"{path}: {word!r} outside a module")
        elif word in DECLARATIONS:
            index = tokens.index(";", index) + 1
        elif re.fullmatch(r'[A-Za-z_][\w$]*|\\\S+', word):
            # MASTER [#(...)] NAME (...) [, NAME (...)] ;
            master = word
            index += 1
            if tokens[index] == "#":
                index = skip_parentheses(tokens, index + 1, path)
            while True:
                name = tokens[index]
                if tokens[index + 1] == "[":
                    index = tokens.index("]", index) + 1
                else:
                    index += 1
                if tokens[index] != "(" or not re.fullmatch(r'[A-Za-z_][\w$]*|\\\S+', name):
                    raise NetlistError(f"{path}: unparsed statement at {master} {name}")
                index = skip_parentheses(tokens, index, path)
                masters[master] += 1
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ";":
                    raise NetlistError(f"{path}: unparsed statement after instance {name} of {master}")
                index += 1
                break
        else:
            raise NetlistError(f"{path}: unparsed token {word!r}")
    return masters, modules, inside


def main():
    parser = argparse.ArgumentParser(description="Count instances of banned cells in each level's netlist.")
    parser.add_argument("--banned", required=True, type=Path, help="banned cell names, one a line")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST")
    options = parser.parse_args()

    banned = read_banned(options.banned)
    log(f"{len(banned)} banned cells in {options.banned}")
    found = 0
    for entry in options.levels:
        level, _, netlist = entry.partition("=")
        if not level or not netlist:
            raise NetlistError(f"{entry!r} is not LEVEL=NETLIST")
        masters = instances(Path(netlist))
        hits = {master: count for master, count in masters.items() if master in banned}
        total = sum(hits.values())
        found += total
        log(f"{level}: {sum(masters.values())} instances of {len(masters)} masters in {netlist}, {total} banned")
        for master in sorted(hits, key=lambda name: (-hits[name], name)):
            log(f"  {level} {master} {hits[master]}")
    if found:
        log(f"FAIL: {found} instances of banned cells")
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        log(f"FAIL: {error}")
        sys.exit(1)
