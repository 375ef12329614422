#!/usr/bin/env python3
"""Writes the sign-off configuration's supply feed points from the block's M9 straps.

The controller top feeds the block from bumps whose pads sit over the block's M9 straps: a
16 um pad every 43.2 um across and 50 um up for each rail, the VSS pads offset from the VDD
pads by 10.8 um across and 25 um up. Each pad joins every M9 strap of its net that runs
under it, so each such strap gets three feed points under the pad, 6 um apart.

    python3 flow/power_sources.py build/flow/final/fse_table_stage.def

prints the sources.VDD and sources.VSS lines of the [power] table. It fails when the DEF has
no M9 strap of a net, or when a pad inside the die lies over no strap of its net.
"""
import re
import sys

PAD_UM = 16.0
PITCH_X_UM = 43.2
PITCH_Y_UM = 50.0
FIRST_PAD_UM = {"VDD": (12.9, 30.0), "VSS": (23.7, 55.0)}
POINT_OFFSETS_UM = (-6.0, 0.0, 6.0)


def read_straps(path):
    """Returns the die size and, for VDD and VSS, the centre x of each M9 strap (um)."""
    straps = {"VDD": [], "VSS": []}
    units = None
    die = None
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and net in straps:
                x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
                if x1 == x2:
                    straps[net].append(x1)
    if units is None or die is None:
        sys.exit("power_sources: no UNITS or DIEAREA in " + path)
    for name, xs in straps.items():
        if not xs:
            sys.exit("power_sources: no M9 strap of %s in %s" % (name, path))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, {name: sorted(set(x / units for x in xs)) for name, xs in straps.items()}


def points(net, width, height, strap_xs):
    result = []
    x0, y0 = FIRST_PAD_UM[net]
    x = x0
    while x <= width:
        y = y0
        while y <= height:
            under = [sx for sx in strap_xs if abs(sx - x) <= PAD_UM / 2]
            if not under:
                sys.exit("power_sources: the %s pad at (%.1f, %.1f) lies over no M9 strap of its net" % (net, x, y))
            for sx in under:
                for offset in POINT_OFFSETS_UM:
                    py = y + offset
                    if 0 < py < height:
                        result.append((sx, py))
            y += PITCH_Y_UM
        x += PITCH_X_UM
    return result


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    width, height, straps = read_straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        found = points(net, width, height, straps[net])
        print("sources.%s = [" % net)
        for start in range(0, len(found), 6):
            row = ", ".join('["M9", %.1f, %.1f]' % point for point in found[start:start + 6])
            print("  " + row + ",")
        print("]")


if __name__ == "__main__":
    main()
