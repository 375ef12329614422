#!/usr/bin/env python3
"""Judges the clock insertion at the port registers over all corners, or writes its table.

checks/port_clocks.tcl measures one corner per session and writes a result file. This script reads the
result files of the SS, FF and TT corners and fails when a corner's session failed or is missing, when a
line cannot be read, when a group or a corner is missing, or when the mean insertion delay of a group
differs by more than the tolerance (10 ps) from the figure published for it in the section "Clock
insertion at the port registers" of doc/integration.rst.

  port_clocks.py judge --doc doc/integration.rst RESULT_SS RESULT_FF RESULT_TT
  port_clocks.py table RESULT_SS RESULT_FF RESULT_TT      (prints the section to append to the doc)

The skew limit of the port registers is judged by the sign-off run and not here; the spread is printed
for information.
"""

import argparse
import re
import sys

NAME = "port_clocks"
GROUPS = {"seq": "core_clk", "desc": "core_clk", "tbl": "core_clk", "ring": "ring_clk"}
GROUP_TEXT = {
    "seq": "``seq_*`` sequence link",
    "desc": "``desc_*`` descriptor",
    "tbl": "``tbl_*`` table stream",
    "ring": "``ring_*`` register ring",
}
CORNERS = ("SS", "FF", "TT")
SECTION = "Clock insertion at the port registers"
TOLERANCE_PS = 10.0


class Unreadable(Exception):
    """A file the check cannot read completely."""


def read_result(path):
    """{'corner', 'groups': {group: figures}, 'errors', 'verdict', 'design', 'ports'} of one result file."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from error
    result = {"corner": None, "groups": {}, "errors": [], "verdict": None, "design": "", "date": "", "ports": 0}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        where = f"{path} line {number}"
        if words[0] == "#":
            if len(words) > 2 and words[1] == "design":
                result["design"] = line[2:]
            elif len(words) > 2 and words[1].startswith("Clock"):
                result["date"] = " ".join(words[-2:-1])
        elif words[0] == "CORNER" and len(words) == 2:
            result["corner"] = words[1]
        elif words[0] == "PORT" and len(words) >= 5:
            result["ports"] += 1
        elif words[0] == "REGISTER" and len(words) == 8:
            pass
        elif words[0] == "GROUP" and len(words) == 13:
            try:
                count = int(words[4])
                low, mean, high, spread, early, late = (float(word) for word in words[5:11])
                stages = (int(words[11]), int(words[12]))
            except ValueError as error:
                raise Unreadable(f"{where}: unparsed figures: {line}") from error
            result["groups"][words[1]] = {
                "clock": words[2], "corner": words[3], "count": count, "min": low, "mean": mean,
                "max": high, "spread": spread, "early": early, "late": late, "stages": stages,
            }
        elif words[0] == "ERROR":
            result["errors"].append(line[6:])
        elif words[0] in ("PASS", "FAIL") and len(words) == 1:
            result["verdict"] = words[0]
        else:
            raise Unreadable(f"{where}: unparsed line: {line[:120]}")
    if result["verdict"] is None:
        raise Unreadable(f"{path} has no verdict: its session did not finish")
    if result["corner"] is None:
        raise Unreadable(f"{path} names no corner")
    return result


def read_results(paths):
    results = {}
    for path in paths:
        result = read_result(path)
        if result["corner"] in results:
            raise Unreadable(f"corner {result['corner']} given twice")
        results[result["corner"]] = result
    missing = [corner for corner in CORNERS if corner not in results]
    if missing:
        raise Unreadable(f"no result for corner {', '.join(missing)}")
    return results


def read_published(path):
    """{(group, corner): (clock, min, mean, max)} from the list-table of the section."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from error
    try:
        start = lines.index(SECTION)
    except ValueError as error:
        raise Unreadable(f"{path} has no section '{SECTION}'") from error
    at = start + 2
    while at < len(lines) and not lines[at].startswith(".. list-table::"):
        if at + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[at + 1]):
            break
        at += 1
    if at >= len(lines) or not lines[at].startswith(".. list-table::"):
        raise Unreadable(f"section '{SECTION}' of {path} has no list-table")
    header_rows = 0
    rows = []
    at += 1
    while at < len(lines):
        line = lines[at]
        match = re.match(r"\s+:header-rows:\s*(\d+)\s*$", line)
        if match:
            header_rows = int(match.group(1))
        elif re.match(r"\s+:[a-z-]+:", line):
            pass
        elif re.match(r"\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.strip() == "":
            if rows and at + 1 < len(lines) and not lines[at + 1].startswith(" "):
                break
        else:
            break
        at += 1
    published = {}
    for row in rows[header_rows:]:
        if len(row) != 6:
            raise Unreadable(f"row of {len(row)} cells in the table of '{SECTION}': {row}")
        group = row[0].split()[0].strip("`").rstrip("*").rstrip("_")
        if group not in GROUPS or row[2] not in CORNERS:
            raise Unreadable(f"unknown group or corner in the table of '{SECTION}': {row}")
        try:
            figures = tuple(float(cell) for cell in row[3:6])
        except ValueError as error:
            raise Unreadable(f"unparsed figures in the table of '{SECTION}': {row}") from error
        published[(group, row[2])] = (row[1].strip("`"), *figures)
    if not published:
        raise Unreadable(f"the table of '{SECTION}' has no row")
    return published


def finish(passed, text):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def judge(args):
    try:
        results = read_results(args.results)
        published = read_published(args.doc)
    except Unreadable as error:
        finish(False, str(error))
    problems = []
    for corner in CORNERS:
        result = results[corner]
        if result["verdict"] != "PASS" or result["errors"]:
            problems.append(f"{corner}: measurement failed: {'; '.join(result['errors']) or 'no reason given'}")
    print(f"{'group':6s} {'clock':9s} {'corner':6s} {'regs':>5s} {'min':>8s} {'mean':>8s} {'max':>8s} "
          f"{'spread':>7s} {'published':>9s} {'diff':>7s}  (ps)")
    for group, clock in GROUPS.items():
        for corner in CORNERS:
            figures = results[corner]["groups"].get(group)
            if figures is None:
                problems.append(f"{corner}: group {group} not measured")
                continue
            if figures["clock"] != clock or figures["corner"] != corner:
                problems.append(f"{corner}: group {group} measured on {figures['clock']} at {figures['corner']}")
            row = published.get((group, corner))
            if row is None:
                problems.append(f"doc: no published figure for {group} at {corner}")
                text = "-"
                diff_text = "-"
            else:
                if row[0] != clock:
                    problems.append(f"doc: {group} is published on {row[0]}, not {clock}")
                diff = figures["mean"] - row[2]
                text = f"{row[2]:.1f}"
                diff_text = f"{diff:+.1f}"
                if abs(diff) > TOLERANCE_PS:
                    problems.append(f"{group} at {corner}: mean {figures['mean']:.1f} ps, published {row[2]:.1f} ps, "
                                    f"{diff:+.1f} ps beyond {TOLERANCE_PS:g} ps")
            print(f"{group:6s} {clock:9s} {corner:6s} {figures['count']:5d} {figures['min']:8.1f} "
                  f"{figures['mean']:8.1f} {figures['max']:8.1f} {figures['spread']:7.1f} {text:>9s} {diff_text:>7s}")
    for problem in problems:
        print(f"PROBLEM {problem}")
    if problems:
        finish(False, f"{len(problems)} problems, first: {problems[0]}")
    finish(True, f"4 groups at 3 corners within {TOLERANCE_PS:g} ps of the published mean insertion delay")


def table(args):
    try:
        results = read_results(args.results)
    except Unreadable as error:
        finish(False, str(error))
    for corner in CORNERS:
        if results[corner]["verdict"] != "PASS":
            finish(False, f"the measurement at {corner} failed; no table is written from it")
    header = results["SS"]["design"]
    match = re.match(r"design (\S+), parasitics (\S+),", header)
    if not match:
        finish(False, f"the SS result names no design and parasitics: {header}")
    design, parasitics = match.groups()
    date = results["SS"]["date"]
    out = [
        SECTION,
        "-" * len(SECTION),
        "",
        "The top meets each port group at the clock arrival of the registers that capture its inputs (the first register "
        "behind every input port) and launch its outputs (the last register before every output port). The figures below "
        "are that clock insertion delay, propagated through the block's clock tree with the extracted parasitics, one "
        "timing session per corner with the functional-mode constraints. The arrival of a register is midway between its "
        "early and late arrival, as the port budgets count it; with the symmetric on-chip variation derates that is the "
        "nominal arrival. The spread from the lowest to the highest is the skew of the port registers, whose limit the "
        "sign-off run judges.",
        "",
        "``ring_*`` counts the ring's data ports, not ``ring_clk`` and ``ring_rst_n``. "
        + ("The reserved bits ``seq_data[23:19]`` reach the LINK_STATUS flag's register and count with ``seq_*``; "
           if args.reserved_connected else
           "The reserved bits ``seq_data[23:19]`` are connected to nothing and have no register; ")
        + "``seq_data[18:17]`` reach ``seq_ready`` combinationally as well as their registers.",
        "",
        f"Measured on the routed design of {args.layout}, ``{design}`` with ``{parasitics}``, on {date}. "
        f"``checks/port_clocks.tcl`` measures each corner and writes ``{args.results[0]}``, "
        "``_FF.txt`` and ``_TT.txt``; ``checks/port_clocks.py table`` writes this section from them "
        "(``make port-clocks-table``). ``make check-port-clocks`` measures again and fails when a port has no register, "
        "the clock has no propagated tree, or a group's mean is more than 10 ps from the figure here.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Clock",
        "     - Corner",
        "     - Min (ps)",
        "     - Mean (ps)",
        "     - Max (ps)",
    ]
    for group, clock in GROUPS.items():
        for corner in CORNERS:
            figures = results[corner]["groups"].get(group)
            if figures is None:
                finish(False, f"group {group} missing at {corner}")
            out += [
                f"   * - {GROUP_TEXT[group]}",
                f"     - {clock}",
                f"     - {corner}",
                f"     - {figures['min']:.1f}",
                f"     - {figures['mean']:.1f}",
                f"     - {figures['max']:.1f}",
            ]
    counts = ", ".join(f"{group} {results['SS']['groups'][group]['count']}" for group in GROUPS)
    out += ["", f"Registers measured per group: {counts}."]
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    judge_parser = commands.add_parser("judge", help="compare the measured means with the published ones")
    judge_parser.add_argument("--doc", required=True, help="document with the published table")
    judge_parser.add_argument("results", nargs="+", help="result files of checks/port_clocks.tcl")
    table_parser = commands.add_parser("table", help="print the section for the document")
    table_parser.add_argument("--layout", default="the current layout", help="the layout, as the runs name it")
    table_parser.add_argument("--reserved-connected", action="store_true",
                              help="the layout connects the reserved bits seq_data[23:19] (from release 1.4)")
    table_parser.add_argument("results", nargs="+", help="result files of checks/port_clocks.tcl")
    args = parser.parse_args()
    if args.command == "judge":
        judge(args)
    else:
        table(args)


if __name__ == "__main__":
    main()
