#!/usr/bin/env python3
"""Write a copy of a DEF with its spare cells damaged twice, for the spare cell check's self-test.

    python3 tests/cases/damage_spares.py GOOD.def BAD.def --lef LEF... [--open INSTANCE/PIN] [--cluster NAME]

  open   the input pin (spare_c3r07_nand2_0/A unless named) leaves its tie net: a floating spare input, which the
         check must report as open;
  halo   every cell of the cluster (spare_c1r03 unless named) moves east or west, whichever is nearer, into the
         2 um halo of the nearest macro level with it, 1 um deep, without reaching the macro: the check must report
         the keep-out.

Everything else is copied as it is. Prints one line for each damage: DAMAGED open ... and DAMAGED halo ....
"""

import argparse
import re
import sys

HALO = 2.0
DEPTH = 1.0
SITE = 0.054


def read_sizes(paths):
    """Cell sizes in micrometres, and the names of the macros (CLASS BLOCK), from LEF files."""
    sizes = {}
    blocks = set()
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes, blocks


PLACEMENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s+(\S+).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--open", default="spare_c3r07_nand2_0/A")
    parser.add_argument("--cluster", default="spare_c1r03")
    args = parser.parse_args()
    sizes, blocks = read_sizes(args.lef)
    open_instance, open_pin = args.open.split("/")

    with open(args.good) as handle:
        lines = handle.readlines()
    units = None
    macros = []
    cluster = []
    section = None
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = PLACEMENT.match(line.rstrip("\n"))
            if not match:
                continue
            name, cell, x, y = match.group(2), match.group(3), int(match.group(4)), int(match.group(6))
            width, height = (round(value * units) for value in sizes[cell])
            if match.group(8) in ("E", "W", "FE", "FW"):
                width, height = height, width
            if cell in blocks:
                macros.append((name, (x, y, x + width, y + height)))
            elif name.startswith(args.cluster + "_"):
                cluster.append((index, (x, y, x + width, y + height)))
    if units is None or not macros or not cluster:
        sys.exit(f"damage_spares: {args.good} has no units, no macro or no cluster {args.cluster}")

    # HALO: the nearest macro whose halo spans the cluster's rows, east or west of it.
    box = (min(b[0] for _, b in cluster), min(b[1] for _, b in cluster),
           max(b[2] for _, b in cluster), max(b[3] for _, b in cluster))
    halo = round(HALO * units)
    depth = round(DEPTH * units)
    best = None
    for name, macro in macros:
        if macro[1] - halo >= box[3] or macro[3] + halo <= box[1]:
            continue
        if macro[0] >= box[2]:
            shift = macro[0] - halo + depth - box[2]
        elif macro[2] <= box[0]:
            shift = macro[2] + halo - depth - box[0]
        else:
            continue
        if best is None or abs(shift) < abs(best[0]):
            best = (shift, name)
    if best is None:
        sys.exit(f"damage_spares: no macro level with {args.cluster}")
    site = round(SITE * units)
    shift = int(best[0] / site) * site
    for index, _ in cluster:
        match = PLACEMENT.match(lines[index].rstrip("\n"))
        lines[index] = match.group(1) + str(int(match.group(4)) + shift) + match.group(5) + match.group(6) \
            + match.group(7) + "\n"
    print(f"DAMAGED halo {args.cluster}: {len(cluster)} cells moved {shift / units:+.3f} um east, "
          f"{DEPTH:g} um into the {HALO:g} um halo of {best[1]}")

    # OPEN: the pin leaves its net's connection list.
    pattern = re.compile(r"\(\s*" + re.escape(open_instance) + r"\s+" + re.escape(open_pin) + r"\s*\)\s?")
    inside = False
    found = 0
    current = net = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            words = line.split()
            if len(words) >= 2 and words[0] == "-":
                current = words[1]
            if pattern.search(line):
                lines[index], count = pattern.subn("", line)
                found += count
                net = current
    if found != 1:
        sys.exit(f"damage_spares: {open_instance} {open_pin} found {found} times in the nets")
    print(f"DAMAGED open {open_instance}/{open_pin}: taken off {net}, floating")
    with open(args.bad, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
