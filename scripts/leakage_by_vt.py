#!/usr/bin/env python3
"""Cells, leakage and total power by threshold voltage, from sign-off's power/instances.tsv of one run: SLVT, LVT
and RVT standard cells (by the library suffix of their cell), macros, and physical cells (fillers and taps) apart.
Fails on a file without instances or with a row it can't read.

    python3 scripts/leakage_by_vt.py build/signoff/RUN/power/instances.tsv
"""
import collections
import csv
import sys


def flavour(cell):
    if cell.startswith(("FILLER", "TAP")):
        return "physical"
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "macro"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    cells = collections.Counter()
    leakage = collections.Counter()
    total = collections.Counter()
    with open(sys.argv[1]) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                kind = flavour(row["cell"])
                leakage[kind] += float(row["leakage_w"])
                total[kind] += float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                sys.exit("leakage by Vt: unreadable row %r" % row)
            cells[kind] += 1
    if not cells:
        sys.exit("leakage by Vt: no instance in %s" % sys.argv[1])
    print("%-9s %8s %12s %10s" % ("flavour", "cells", "leakage_mW", "total_mW"))
    for kind in ("SLVT", "LVT", "RVT", "macro", "physical"):
        print("%-9s %8d %12.3f %10.3f" % (kind, cells[kind], leakage[kind] * 1e3, total[kind] * 1e3))
    print("%-9s %8d %12.3f %10.3f" % ("all", sum(cells.values()), sum(leakage.values()) * 1e3, sum(total.values()) * 1e3))


if __name__ == "__main__":
    main()
