#!/usr/bin/env python3
"""SLVT share check: counts the cells of a gate-level netlist or a DEF by threshold flavour.

Requirement: SLVT at most 28% of the cells; LVT is unrestricted.

The flavour of an ASAP7 standard cell is the suffix of its name: _ASAP7_75t_L (LVT), _ASAP7_75t_R (RVT)
and _ASAP7_75t_SL (SLVT). Physical-only cells (tap cells, fillers, decaps) carry no logic and are counted
apart and left out of the share. Hard macros named in the memory list (--memories) are counted apart too.
Any other cell matches no flavour, and the check fails on it as unparsed, as it does on a line or a
statement it cannot read, on a file it cannot open and on a design without standard cells.

Usage: slvt_share.py [--limit PERCENT] [--memories MEMORY_LIST] [--top MODULE] FILE.v|FILE.def
"""

import argparse
import os
import re
import sys

NAME = "slvt_share"
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Tap cells, fillers and decoupling capacitors: no logic, no timing.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "genvar", "integer",
}


class Unreadable(Exception):
    """The input holds something the check cannot read."""


def finish(passed, text):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# VERILOG
def verilog_tokens(text):
    """Tokens of a structural netlist: identifiers (escaped ones keep their backslash), numbers and punctuation."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
    return token.findall(text)


def verilog_cells(path, top):
    """{cell name: instance count} of the leaf instances under the top module, hierarchy flattened."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        tokens = verilog_tokens(handle.read())
    modules = {}
    at = 0
    while at < len(tokens):
        if tokens[at] != "module":
            raise Unreadable(f"'{tokens[at]}' outside a module")
        name = tokens[at + 1]
        at += 2
        instances = []
        statement = []
        while True:
            if at >= len(tokens):
                raise Unreadable(f"module {name} has no endmodule")
            word = tokens[at]
            at += 1
            if word == "endmodule":
                if statement:
                    raise Unreadable(f"module {name} ends inside a statement: {' '.join(statement[:8])}")
                break
            if word == ";":
                instances.extend(verilog_statement(name, statement))
                statement = []
            else:
                statement.append(word)
        modules[name] = instances
    if not modules:
        raise Unreadable("no module")
    instantiated = {cell for cells in modules.values() for cell in cells}
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise Unreadable(f"top module is not unique among {sorted(tops)}; name it with --top")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"no module {top}")
    counts = {}

    def walk(module, depth):
        if depth > 100:
            raise Unreadable(f"hierarchy deeper than 100 levels at {module}")
        for cell in modules[module]:
            if cell in modules:
                walk(cell, depth + 1)
            else:
                counts[cell] = counts.get(cell, 0) + 1

    walk(top, 0)
    return top, counts


def verilog_statement(module, words):
    """The cell of an instance statement, nothing for a declaration; anything else is unreadable."""
    if not words:
        return []
    if words[0] in VERILOG_KEYWORDS:
        return []
    if words[0] == "(" and module is not None:
        # The port list of the module header.
        return []
    ident = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
    at = 1
    if len(words) > 1 and words[1] == "#":
        # Parameter override: skip the balanced parentheses.
        depth = 0
        at = 2
        while at < len(words):
            depth += {"(": 1, ")": -1}.get(words[at], 0)
            at += 1
            if depth == 0:
                break
    if ident.match(words[0]) and at + 1 < len(words) and ident.match(words[at]) and words[at + 1] in "([":
        return [words[0]]
    raise Unreadable(f"statement in module {module} is no declaration or instance: {' '.join(words[:8])}")


# DEF
def def_cells(path):
    """{cell name: count} of the COMPONENTS section, checked against its declared count."""
    counts = {}
    declared = None
    found = 0
    with open(path, encoding="utf-8", errors="replace") as handle:
        inside = False
        statement = []
        for number, line in enumerate(handle, 1):
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                if statement:
                    raise Unreadable(f"line {number}: component statement without ';'")
                break
            statement.extend(line.split())
            if statement and statement[-1].endswith(";"):
                if len(statement) < 3 or statement[0] != "-":
                    raise Unreadable(f"line {number}: unparsed component statement: {' '.join(statement[:6])}")
                counts[statement[2]] = counts.get(statement[2], 0) + 1
                found += 1
                statement = []
    if declared is None:
        raise Unreadable("no COMPONENTS section")
    if found != declared:
        raise Unreadable(f"COMPONENTS declares {declared} but {found} were read")
    return counts


def macro_names(path):
    """Macro names: the first word of each three-word line of the memory list."""
    names = set()
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise Unreadable(f"{path} line {number}: not 'name lef lib'")
            names.add(words[0])
    if not names:
        raise Unreadable(f"{path} names no macro")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="gate-level Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent (28)")
    parser.add_argument("--memories", help="memory list whose macros are counted apart")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.design):
            raise Unreadable(f"no file {args.design}")
        macros = macro_names(args.memories) if args.memories else set()
        if args.design.endswith(".def"):
            counts = def_cells(args.design)
            source = "DEF components"
        elif args.design.endswith((".v", ".sv")):
            top, counts = verilog_cells(args.design, args.top)
            source = f"netlist instances of {top}"
        else:
            raise Unreadable(f"{args.design} is neither .v nor .def")
    except (Unreadable, OSError, UnicodeError) as error:
        finish(False, f"cannot read the design: {error}")

    logic = {"L": 0, "R": 0, "SL": 0}
    physical = {}
    hard_macros = {}
    unparsed = {}
    for cell, count in sorted(counts.items()):
        match = FLAVOUR.search(cell)
        if match and PHYSICAL_ONLY.match(cell):
            physical[cell] = count
        elif match:
            logic[match.group(1)] += count
        elif cell in macros:
            hard_macros[cell] = count
        else:
            unparsed[cell] = count

    total = sum(logic.values())
    print(f"{NAME}: {args.design} ({source})")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * logic[flavour] / total if total else 0.0
        print(f"  {FLAVOUR_NAMES[flavour]:5s} _ASAP7_75t_{flavour:2s} {logic[flavour]:9d} cells  {share:6.2f}%")
    print(f"  standard logic cells {total:9d} (the base of the share)")
    print(f"  physical-only cells  {sum(physical.values()):9d} (tap, filler, decap: counted apart, not in the share)")
    for cell, count in physical.items():
        print(f"    {cell} {count}")
    print(f"  hard macros          {sum(hard_macros.values()):9d} (counted apart, not in the share)")
    for cell, count in hard_macros.items():
        print(f"    {cell} {count}")

    if unparsed:
        for cell, count in unparsed.items():
            print(f"  UNPARSED {cell} {count}: matches no threshold flavour")
        finish(False, f"{sum(unparsed.values())} cells of {len(unparsed)} types match no flavour (unparsed)")
    if total == 0:
        finish(False, "no standard logic cell found")
    share = 100.0 * logic["SL"] / total
    text = f"SLVT {logic['SL']} of {total} logic cells = {share:.2f}%, limit {args.limit:g}%"
    if share > args.limit:
        finish(False, text + ": above the limit")
    finish(True, text)


if __name__ == "__main__":
    main()
