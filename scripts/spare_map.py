#!/usr/bin/env python3
"""Spare cells of the layout: checks them against the project's conventions and writes their map.

    python3 scripts/spare_map.py --def DEF --lef LEF... [--used USED] [--rst OUT.rst] [--target TARGET]

The spare cells are the instances whose name starts with spare_. A cluster spare_c<c>r<rr> belongs to the grid
point x = 12 + 24c um, y = 12 + 24r um; its cells are spare_c<c>r<rr>_<kind>_<n>, its tie cells
spare_c<c>r<rr>_tie_<n> driving spare_c<c>r<rr>_tie_net_<n>. The check fails on any of:
- share: spare area (tie cells included) outside 1% to 2% of the standard-cell area (every standard cell but tap
  cells and fillers, spares included; macros apart);
- distance: a placed standard cell (not spare, tap or filler) farther than 30 um (Manhattan, from its centre to the
  nearest point of a cluster's bounding box) from every cluster;
- keepout: a spare cell inside a macro's 2 um halo, or in the 4 um bands along the west and north edges;
- grid: a cluster farther than 12 um from its grid point (plus one row height for the snap to rows and sites), a
  grid point that is not over a macro or its halo without a cluster (one over a macro may hold a cluster moved beside
  the macro, or none), a cluster off four adjacent rows, a tie cell not at a row end;
- mix: a cluster without 2-input NAND and NOR, inverters and buffers in two drives each, AOI, OAI, XOR, the
  design's scan flip-flop SDFHx1_ASAP7_75t_R, a tie cell, and in the clusters of even c and even r a clock gate;
- name: a spare instance whose name does not follow the convention, or whose cell is not the one its kind names;
- tie: a spare tie net with another driver than its one spare TIELO or TIEHI cell, with a port, with a cell that is
  no spare, or with more than 16 inputs;
- open, input: a spare input on no net, or on a net that is no spare tie net (the flip-flop's CLK apart);
- clock: a spare flip-flop's CLK on a tie net or on a net that does not reach the core_clk port through buffers,
  inverters and clock gates (the clock tree);
- output: a spare output on a net with another pin;
- fixed: a spare cell that is not FIXED;
and on anything it cannot read: a DEF without units, die or components, a section whose count differs from what
it declares, a cell that no LEF sizes, a statement it cannot parse.

With --used, the list of spares an ECO has taken (one "<spare instance> <ECO cell>" a line), the listed spares are
functional cells: they keep the rules of their placement (name, FIXED, keep-outs, grid, the cluster's rows and mix as
built) and are left out of the rules of a free spare (tie, open, input, clock, output); each must drive a net of the
design (used: a listed spare whose outputs are unconnected, or a listed name that is no spare instance, fails, and
so does a line it cannot read). The share counts the free spares, against the same 1% to 2%; the distance runs from
every placed standard cell, the used spares among them, to the nearest cluster's free cells; the clusters whose free
cells no longer hold the whole mix are reported, not failed.

It prints SPARE lines with the figures (clusters, cells, area and share, the largest distance and where, the largest
offset from a grid point), one SPARE FAIL <category> line for each problem (the first ten of a category, then the
count), and CHECK spares PASS or FAIL. With --rst it writes the "Spare cells" section of the integration notes:
an introduction and one table row per cluster, stamped with the script and the DEF's SHA-256, without a date.
"""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

NAME = "spares"

# CONVENTIONS
PITCH = 24.0          # um between grid points
ORIGIN = 12.0         # um from the die's south-west corner to the first grid point
COLUMNS = 8
ROWS = 12
HALO = 2.0            # um around each macro
BAND = 4.0            # um, along the west and north edges (port buffers)
REACH = 12.0          # um, Manhattan, from a cluster to its grid point
DISTANCE = 30.0       # um, Manhattan, from any standard cell to the nearest cluster
SHARE = (1.0, 2.0)    # percent of the standard-cell area
TIE_FANOUT = 16
CLUSTER_ROWS = 4
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"

# Kind of a spare cell's name and the cell it must be.
KINDS = [
    ("nand2", r"NAND2x1_"),
    ("nor2", r"NOR2x1_"),
    ("inv1", r"INVx1_"),
    ("inv3", r"INVx3_"),
    ("buf2", r"BUFx2_"),
    ("buf4", r"BUFx4_"),
    ("aoi21", r"AOI21x1_"),
    ("oai21", r"OAI21x1_"),
    ("aoi22", r"AOI22x1_"),
    ("oai22", r"OAI22x1_"),
    ("xor2", r"XOR2x[12]_"),
    ("xnor2", r"XNOR2x[12]_"),
    ("dff", "^" + SCAN_FLOP + "$"),
    ("icg", r"ICGx1_"),
    ("tie", r"TIE(LO|HI)x1_"),
]
KIND_CELL = {kind: re.compile(r"^" + pattern.lstrip("^")) for kind, pattern in KINDS}
KIND_ORDER = [kind for kind, _ in KINDS]
SPARE_NAME = re.compile(r"^spare_c(\d)r(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_c(\d)r(\d\d)_tie_net_(\d+)$")
# The mix each cluster must hold: a description and the cell patterns of which at least one must be present;
# the two drives of inverters and buffers are two entries each.
MIX = [
    ("2-input NAND", r"^NAND2x"),
    ("2-input NOR", r"^NOR2x"),
    ("inverter x1", r"^INVx1_"),
    ("inverter x2 or more", r"^INVx([2-9]|1[0-9])"),
    ("buffer x2", r"^BUFx2_"),
    ("buffer x3 or more", r"^BUFx([3-9]|1[0-9])"),
    ("AOI", r"^AOI"),
    ("OAI", r"^OAI"),
    ("XOR", r"^X(N)?OR2"),
    (SCAN_FLOP, "^" + SCAN_FLOP + "$"),
    ("tie cell", r"^TIE(LO|HI)"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER)")
MACRO_NAME = re.compile(r"^(fakeram|fakeregfile)")


class Unreadable(Exception):
    """The input holds something the check cannot read."""


# LEF
def read_lefs(paths):
    """{cell: {"size": (w, h) um, "block": bool, "pins": {pin: (direction, use)}}} from LEF files."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    cells[name] = {"size": None, "block": False, "pins": {}}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if cells[name]["size"] is None:
                        raise Unreadable(f"{path}: MACRO {name} has no SIZE")
                    name = None
                elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                    cells[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    cells[name]["pins"][pin] = [None, "SIGNAL"]
                elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    cells[name]["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE" and len(words) >= 2:
                    cells[name]["pins"][pin][1] = words[1]
    if not cells:
        raise Unreadable("the LEFs hold no MACRO")
    return cells


# DEF
def def_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_def(path):
    """Units, die (DEF units), components {name: (cell, status, x, y, orient)} and net connections.

    Nets: {net: [(instance or "PIN", pin)]}; the routing of a net is skipped.
    """
    units = None
    die = None
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = []
    net = None
    routing = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(values) != 4:
                        raise Unreadable(f"line {number}: DIEAREA is no rectangle")
                    die = (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
                else:
                    match = re.match(r"(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                        statement = []
                continue
            if stripped.startswith("END " + section):
                if statement or net is not None:
                    raise Unreadable(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(def_tokens(stripped))
                if statement and statement[-1].endswith(";"):
                    components_statement(statement, components, number)
                    statement = []
                continue
            # NETS: connections up to the first '+', the rest of the statement skipped up to its ';'.
            tokens = def_tokens(stripped)
            if not tokens:
                continue
            if net is None:
                if tokens[0] != "-" or len(tokens) < 2:
                    raise Unreadable(f"line {number}: unparsed net statement: {stripped[:60]}")
                net = tokens[1]
                if net in nets:
                    raise Unreadable(f"line {number}: net {net} twice")
                nets[net] = []
                routing = False
                tokens = tokens[2:]
            ends = tokens and tokens[-1].endswith(";")
            if ends:
                tokens[-1] = tokens[-1][:-1]
                if not tokens[-1]:
                    tokens.pop()
            index = 0
            while not routing and index < len(tokens):
                token = tokens[index]
                if token == "+":
                    routing = True
                elif token == "(":
                    try:
                        close = tokens.index(")", index)
                    except ValueError:
                        raise Unreadable(f"line {number}: connection of net {net} not closed") from None
                    inside = tokens[index + 1:close]
                    if len(inside) < 2:
                        raise Unreadable(f"line {number}: connection of net {net} without a pin")
                    nets[net].append((inside[0], inside[1]))
                    index = close
                else:
                    raise Unreadable(f"line {number}: unparsed token '{token}' in net {net}")
                index += 1
            if ends:
                net = None
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    if die is None:
        raise Unreadable("no DIEAREA")
    if "COMPONENTS" not in declared:
        raise Unreadable("no COMPONENTS section")
    if "NETS" not in declared:
        raise Unreadable("no NETS section")
    if section is not None:
        raise Unreadable(f"the file ends inside {section}")
    if len(components) != declared["COMPONENTS"]:
        raise Unreadable(f"COMPONENTS declares {declared['COMPONENTS']} but {len(components)} were read")
    if len(nets) != declared["NETS"]:
        raise Unreadable(f"NETS declares {declared['NETS']} but {len(nets)} were read")
    return units, die, components, nets


def components_statement(tokens, components, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"line {number}: unparsed component statement: {' '.join(tokens[:6])}")
    name, cell = tokens[1], tokens[2]
    if name in components:
        raise Unreadable(f"line {number}: component {name} twice")
    status, x, y, orient = "UNPLACED", None, None, None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER", "FIRM") and index > 0 and tokens[index - 1] == "+":
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                status = token
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                orient = tokens[index + 5].rstrip(";")
            except (IndexError, ValueError):
                raise Unreadable(f"line {number}: unparsed placement of {name}") from None
    components[name] = (cell, status, x, y, orient)


def layout_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()[:16]


def layout_name(path):
    """The DEF's path as the repository names it: relative, with the real folder behind build/ as build/."""
    real = os.path.realpath(path)
    for root, relative in ((os.path.realpath("build"), "build"), (os.getcwd(), "")):
        if real.startswith(root + os.sep):
            return os.path.join(relative, os.path.relpath(real, root))
    return os.path.normpath(path)


# GEOMETRY (DEF units)
def box_of(component, cells, units):
    cell, _, x, y, orient = component
    width, height = cells[cell]["size"]
    width, height = round(width * units), round(height * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_distance(px, py, box):
    dx = max(box[0] - px, 0, px - box[2])
    dy = max(box[1] - py, 0, py - box[3])
    return dx + dy


def grid_point(column, row, units):
    return round((ORIGIN + column * PITCH) * units), round((ORIGIN + row * PITCH) * units)


class Problems:
    """SPARE FAIL lines, the first ten of each category printed, all counted."""

    def __init__(self):
        self.counts = {}

    def add(self, category, text):
        self.counts[category] = self.counts.get(category, 0) + 1
        if self.counts[category] <= 10:
            print(f"SPARE FAIL {category} {text}")

    def total(self):
        return sum(self.counts.values())

    def summary(self):
        for category, count in self.counts.items():
            if count > 10:
                print(f"SPARE FAIL {category}: {count} problems in all, the first ten above")
        return ", ".join(f"{category} {count}" for category, count in self.counts.items())


def finish(passed, text):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# CLOCK TRACE
def reaches_clock(net, drivers, pins_of, cells, components, port):
    """Whether a net reaches the port through buffers, inverters and clock gates; returns (ok, text)."""
    seen = set()
    path = [net]
    for _ in range(200):
        if net in seen:
            return False, "a loop at " + net
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return False, f"net {net} has no driver"
        instance, pin = driver
        if instance == "MANY":
            return False, f"net {net} has more than one driver"
        if instance == "PIN":
            if pin == port:
                return True, " <- ".join(path)
            return False, f"net {net} is driven by port {pin}"
        cell = components[instance][0]
        inputs = [name for name, (direction, use) in cells[cell]["pins"].items()
                  if direction == "INPUT" and use not in ("POWER", "GROUND")]
        if re.match(r"^(BUF|INV|HB)", cell) and len(inputs) == 1:
            through = inputs[0]
        elif re.match(r"^ICG", cell) and "CLK" in inputs:
            through = "CLK"
        else:
            return False, f"net {net} is driven by {instance} ({cell}), no buffer, inverter or clock gate"
        net = pins_of.get((instance, through))
        if net is None:
            return False, f"the clock input of {instance} is open"
        path.append(net)
    return False, "no port within 200 stages"


def read_used(path):
    """{spare instance: ECO cell} of the used list."""
    used = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise Unreadable(f"{path} line {number}: unparsed line: {line.strip()[:80]}")
            if words[0] in used:
                raise Unreadable(f"{path} line {number}: spare {words[0]} listed twice")
            used[words[0]] = words[1]
    if not used:
        raise Unreadable(f"{path} lists no used spare")
    return used


# THE CHECK
def check(args):
    try:
        cells = read_lefs(args.lef)
        units, die, components, nets = read_def(args.def_path)
        used_list = read_used(args.used) if args.used else {}
    except (Unreadable, OSError, UnicodeError, ValueError) as error:
        finish(False, f"cannot read the design: {error}")
    problems = Problems()
    um = float(units)
    print(f"SPARE DEF {layout_name(args.def_path)} (sha256 {layout_sum(args.def_path)}), "
          f"die {(die[2] - die[0]) / um:.3f} x {(die[3] - die[1]) / um:.3f} um")

    missing = sorted({component[0] for component in components.values() if component[0] not in cells})
    if missing:
        finish(False, f"cannot read the design: no LEF sizes {len(missing)} cells: {' '.join(missing[:5])}")

    # CLASSES
    macros = {}
    spares = {}
    standard = {}
    for name, component in components.items():
        cell = component[0]
        if cells[cell]["block"] or MACRO_NAME.match(cell):
            if component[1] == "UNPLACED":
                finish(False, f"cannot read the design: macro {name} is not placed")
            macros[name] = box_of(component, cells, units)
        elif name.startswith("spare_"):
            spares[name] = component
        elif not PHYSICAL.match(cell):
            standard[name] = component
    if not spares:
        finish(False, "no spare cell (no instance named spare_*)")
    used = {name: eco for name, eco in used_list.items() if name in spares}
    free = {name: component for name, component in spares.items() if name not in used}
    if args.used:
        print(f"SPARE used {len(used)} of {len(spares)} spare cells used by the ECO ({args.used}), "
              f"{sum(1 for name in used if spares[name][0] == SCAN_FLOP)} of them flip-flops; {len(free)} free")
    for name in sorted(set(used_list) - set(used)):
        problems.add("used", f"{name} ({used_list[name]}) of the used list is no spare instance of the layout")

    # NETS BY PIN
    pins_of = {}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
            if instance == "PIN":
                # A port drives the net unless it is an output of the block; the ports of a DEF are rarely outputs
                # on a clock or tie net, and any port on a tie net fails the check below.
                drivers.setdefault(net, (instance, pin))
                continue
            component = components.get(instance)
            if component is None:
                finish(False, f"cannot read the design: net {net} names no component {instance}")
            direction = cells[component[0]]["pins"].get(pin, [None])[0]
            if direction == "OUTPUT":
                if net in drivers and drivers[net][0] != "PIN":
                    drivers[net] = ("MANY", pin)
                else:
                    drivers[net] = (instance, pin)

    # CLUSTERS AND NAMES
    clusters = {}
    for name, component in sorted(spares.items()):
        cell = component[0]
        match = SPARE_NAME.match(name)
        if not match:
            problems.add("name", f"{name} ({cell}): not spare_c<c>r<rr>_<kind>_<n>")
            continue
        column, row, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        if kind not in KIND_CELL:
            problems.add("name", f"{name} ({cell}): no kind {kind}")
            continue
        if not KIND_CELL[kind].match(cell):
            problems.add("name", f"{name}: kind {kind} but cell {cell}")
        if column >= COLUMNS or row >= ROWS:
            problems.add("name", f"{name}: column {column} row {row} is off the {COLUMNS} x {ROWS} grid")
            continue
        if component[1] == "UNPLACED":
            problems.add("fixed", f"{name} ({cell}) is not placed")
            continue
        if component[1] != "FIXED":
            problems.add("fixed", f"{name} ({cell}) is {component[1]}, not FIXED")
        cluster = clusters.setdefault(f"spare_c{column}r{row:02d}", {"column": column, "row": row, "cells": []})
        cluster["cells"].append((name, kind, cell, box_of(component, cells, units)))
    for cluster in clusters.values():
        boxes = [entry[3] for entry in cluster["cells"]]
        cluster["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                          max(b[2] for b in boxes), max(b[3] for b in boxes))

    # AREA AND SHARE
    def area(component):
        width, height = cells[component[0]]["size"]
        return width * height

    spare_area = sum(area(component) for component in spares.values())
    free_area = sum(area(component) for component in free.values())
    other_area = sum(area(component) for component in standard.values())
    total_area = spare_area + other_area
    share = 100.0 * free_area / total_area
    share_other = 100.0 * free_area / other_area if other_area else float("inf")
    unplaced = sum(1 for component in standard.values() if component[1] == "UNPLACED")
    print(f"SPARE cells {len(spares)} in {len(clusters)} clusters, {spare_area:.1f} um2 (tie cells included)"
          + (f"; {len(used)} used by the ECO, {spare_area - free_area:.1f} um2, {len(free)} free, {free_area:.1f} um2"
             if args.used else ""))
    what = "free spare area" if args.used else "spare area"
    print(f"SPARE share {'of the free spares ' if args.used else ''}{share:.2f}% of the standard-cell area {total_area:.1f} um2 ({len(standard) + len(spares)} "
          f"cells, spares included; tap cells, fillers and {len(macros)} macros apart), "
          f"{share_other:.2f}% of the non-spare area {other_area:.1f} um2"
          + (f"; all spare cells, used ones included, {100.0 * spare_area / total_area:.2f}%" if args.used else ""))
    if not SHARE[0] <= share <= SHARE[1]:
        problems.add("share", f"{what} {share:.2f}% of the standard-cell area, outside {SHARE[0]:g}% to {SHARE[1]:g}%")

    # KEEP-OUTS
    halo = round(HALO * units)
    band = round(BAND * units)
    keepouts = [(f"the {HALO:g} um halo of macro {name}", (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
                for name, b in sorted(macros.items())]
    keepouts.append((f"the {BAND:g} um west band", (die[0], die[1], die[0] + band, die[3])))
    keepouts.append((f"the {BAND:g} um north band", (die[0], die[3] - band, die[2], die[3])))
    for cluster in clusters.values():
        for name, kind, cell, box in cluster["cells"]:
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                problems.add("keepout", f"{name} ({cell}) leaves the die")
            for label, keepout in keepouts:
                if overlaps(box, keepout):
                    problems.add("keepout", f"{name} ({cell}) at {box[0] / um:.3f} {box[1] / um:.3f} um is inside {label}")

    # GRID
    limit = round(REACH * units)
    # The rows' height, from the spare cells: every one of them is a single-row cell.
    row_height = min(round(cells[component[0]]["size"][1] * units) for component in spares.values())
    largest_offset = (0, None)
    expected = 0
    over_macro = 0
    over_macro_held = 0
    for column in range(COLUMNS):
        for row in range(ROWS):
            name = f"spare_c{column}r{row:02d}"
            gx, gy = grid_point(column, row, units)
            covered = next((macro for macro, b in sorted(macros.items())
                            if b[0] - halo <= gx <= b[2] + halo and b[1] - halo <= gy <= b[3] + halo), None)
            cluster = clusters.get(name)
            if covered:
                over_macro += 1
                if cluster is None:
                    continue
                over_macro_held += 1
            else:
                expected += 1
            if cluster is None:
                problems.add("grid", f"{name}: no cluster at the grid point ({gx / um:g}, {gy / um:g}) um")
                continue
            b = cluster["box"]
            cx, cy = (b[0] + b[2]) / 2, (b[1] + b[3]) / 2
            offset = abs(cx - gx) + abs(cy - gy)
            cluster["centre"] = (cx, cy)
            cluster["offset"] = offset
            if offset > largest_offset[0]:
                largest_offset = (offset, name)
            if offset > limit + row_height:
                problems.add("grid", f"{name}: centre ({cx / um:.3f}, {cy / um:.3f}) um is {offset / um:.2f} um from its "
                                     f"grid point, more than {REACH:g} um")
    print(f"SPARE grid {COLUMNS} x {ROWS} points at {PITCH:g} um from ({ORIGIN:g}, {ORIGIN:g}) um: {over_macro} over a "
          f"macro or its halo ({over_macro_held} of them with a cluster moved beside it), {expected} others, each with a "
          f"cluster expected, {len(clusters)} clusters found; the largest offset from a grid point is "
          f"{largest_offset[0] / um:.2f} um ({largest_offset[1]}), limit {REACH:g} um")

    # ROWS AND TIE POSITIONS
    for cluster_name, cluster in sorted(clusters.items()):
        rows = sorted({box[1] for _, _, _, box in cluster["cells"]})
        if len(rows) != CLUSTER_ROWS or rows[-1] - rows[0] != (len(rows) - 1) * row_height:
            problems.add("grid", f"{cluster_name}: cells on {len(rows)} rows from {rows[0] / um:.3f} to "
                                 f"{rows[-1] / um:.3f} um, not {CLUSTER_ROWS} adjacent rows")
        for name, kind, cell, box in cluster["cells"]:
            if kind != "tie":
                continue
            others = [b for _, other, _, b in cluster["cells"] if other != "tie" and b[1] == box[1]]
            if others and not (box[0] >= max(b[2] for b in others) or box[2] <= min(b[0] for b in others)):
                problems.add("grid", f"{name}: tie cell inside its row, not at an end")

    # MIX
    mix = [(label, re.compile(pattern)) for label, pattern in MIX]
    for cluster_name, cluster in sorted(clusters.items()):
        present = [cell for _, _, cell, _ in cluster["cells"]]
        lacking = [label for label, pattern in mix if not any(pattern.match(cell) for cell in present)]
        if cluster["column"] % 2 == 0 and cluster["row"] % 2 == 0 and not any(cell.startswith("ICG") for cell in present):
            lacking.append("clock gate")
        if lacking:
            problems.add("mix", f"{cluster_name} lacks {', '.join(lacking)}")
    if args.used:
        depleted = []
        for cluster_name, cluster in sorted(clusters.items()):
            present = [cell for name, _, cell, _ in cluster["cells"] if name not in used]
            lacking = [label for label, pattern in mix if not any(pattern.match(cell) for cell in present)]
            if lacking:
                depleted.append(f"{cluster_name} ({', '.join(lacking)})")
        print(f"SPARE mix: every cluster as built holds the mix; among their free cells, {len(depleted)} of "
              f"{len(clusters)} clusters lack part of it" + (f": {'; '.join(depleted)}" if depleted else ""))

    # CONNECTIONS
    tie_nets = {}
    for net, connections in nets.items():
        if TIE_NET.match(net) or any(instance in spares and SPARE_NAME.match(instance) and
                                     SPARE_NAME.match(instance).group(3) == "tie" for instance, _ in connections):
            tie_nets[net] = connections
    for net, connections in sorted(tie_nets.items()):
        driver = drivers.get(net)
        if driver is None or driver[0] == "MANY" or driver[0] not in spares or \
                not re.match(r"^TIE(LO|HI)", components[driver[0]][0]):
            problems.add("tie", f"net {net}: driven by {driver[0] if driver else 'nothing'}, not by one spare tie cell")
        ports = [pin for instance, pin in connections if instance == "PIN"]
        if ports:
            problems.add("tie", f"net {net}: spare tie net on port {ports[0]}")
        loads = [(instance, pin) for instance, pin in connections
                 if instance != "PIN" and cells[components[instance][0]]["pins"].get(pin, [None])[0] == "INPUT"]
        strangers = [instance for instance, _ in loads if instance not in spares]
        if strangers:
            problems.add("tie", f"net {net}: spare tie net on {len(strangers)} pins of design cells, first {strangers[0]}")
        if not TIE_NET.match(net):
            problems.add("name", f"net {net}: a spare tie net not named spare_c<c>r<rr>_tie_net_<n>")
        owner = (driver[0] if driver and driver[0] in spares else net)[:len("spare_c0r00")]
        foreign = [instance for instance, _ in loads if instance in spares and not instance.startswith(owner + "_")]
        if foreign:
            problems.add("tie", f"net {net}: ties {len(foreign)} inputs of another cluster, first {foreign[0]}")
        if len(loads) > TIE_FANOUT:
            problems.add("tie", f"net {net}: {len(loads)} inputs, more than {TIE_FANOUT}")
    inputs = 0
    outputs = 0
    flops = 0
    clock_nets = {}
    for name, component in sorted(spares.items()):
        cell = component[0]
        if name in used:
            driven = [pin for pin, (direction, use) in cells[cell]["pins"].items()
                      if direction == "OUTPUT" and pins_of.get((name, pin)) is not None
                      and len(nets[pins_of[(name, pin)]]) > 1]
            if not driven:
                problems.add("used", f"{name} ({cell}) is listed as used by {used[name]} but drives no net of the design")
            continue
        for pin, (direction, use) in sorted(cells[cell]["pins"].items()):
            if use in ("POWER", "GROUND"):
                continue
            net = pins_of.get((name, pin))
            if direction == "INPUT":
                inputs += 1
                if net is None:
                    problems.add("open", f"{name}/{pin} ({cell}): spare input on no net, floating")
                elif cell == SCAN_FLOP and pin == "CLK":
                    flops += 1
                    if net in tie_nets:
                        problems.add("clock", f"{name}/CLK on tie net {net}, not on the clock")
                    else:
                        clock_nets.setdefault(net, []).append(name)
                elif net not in tie_nets:
                    problems.add("input", f"{name}/{pin} ({cell}) on net {net}, which is no spare tie net")
            elif direction == "OUTPUT":
                if re.match(r"^TIE(LO|HI)", cell):
                    if net is None:
                        print(f"SPARE note {name}: tie cell without a net")
                    continue
                outputs += 1
                if net is not None and len(nets[net]) > 1:
                    others = [f"{i}/{p}" for i, p in nets[net] if (i, p) != (name, pin)]
                    problems.add("output", f"{name}/{pin} ({cell}) drives net {net} with {len(others)} other pins, "
                                           f"first {others[0]}")
            else:
                problems.add("name", f"{name}/{pin} ({cell}): pin direction {direction} is neither input nor output")
    roots = {}
    for net, flop_names in sorted(clock_nets.items()):
        ok, text = reaches_clock(net, drivers, pins_of, cells, components, args.clock)
        if ok:
            roots[net] = text
        else:
            problems.add("clock", f"{flop_names[0]}/CLK and {len(flop_names) - 1} more on net {net}: {text}")
    print(f"SPARE pins: {inputs} {'free ' if args.used else ''}spare inputs, {len(tie_nets)} tie nets, {outputs} "
          f"{'free ' if args.used else ''}spare outputs; {flops} {'free ' if args.used else ''}spare "
          f"flip-flops on {len(clock_nets)} clock nets, {len(roots)} of them reaching port {args.clock}")

    # DISTANCE
    # From every placed standard cell, the used spares among them, to the nearest cluster's free cells.
    placed = [(name, component) for name, component in list(standard.items()) + sorted(
        (name, spares[name]) for name in used) if component[1] != "UNPLACED"]
    if args.used:
        reach = {}
        for cluster_name, cluster in clusters.items():
            boxes = [box for name, _, _, box in cluster["cells"] if name not in used]
            if boxes:
                reach[cluster_name] = {"box": (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                               max(b[2] for b in boxes), max(b[3] for b in boxes))}
        print(f"SPARE distance measured to the free cells of {len(reach)} clusters, {len(clusters) - len(reach)} "
              f"clusters without a free cell")
    else:
        reach = clusters
    largest = None
    if unplaced and placed:
        problems.add("distance", f"{unplaced} of {len(standard)} standard cells are not placed, the rest are")
    if not placed:
        print(f"SPARE distance not measured: none of the {len(standard)} standard cells is placed yet")
    elif reach:
        largest = distances(placed, reach, cells, units, die, problems, "free cells of" if args.used else "")
    check_passed = problems.total() == 0
    summary = problems.summary()
    if args.used:
        figures = (f"{len(clusters)} clusters, {len(spares)} cells, {len(used)} used by the ECO, {len(free)} free: "
                   f"{free_area:.1f} um2, {share:.2f}% of the standard-cell area; max distance to free cells "
                   + (f"{largest / um:.2f} um" if largest is not None else "not measured (unplaced)"))
    else:
        figures = (f"{len(clusters)} clusters, {len(spares)} cells, {spare_area:.1f} um2, {share:.2f}% of the standard-cell "
                   f"area, max distance " + (f"{largest / um:.2f} um" if largest is not None else "not measured (unplaced)"))
    if args.rst:
        write_rst(args, clusters, spares, units, largest, spare_area, share, (over_macro, over_macro_held), roots,
                  check_passed, used, free_area)
    if not check_passed:
        finish(False, f"{problems.total()} problems ({summary}); {figures}")
    finish(True, figures)


def distances(placed, clusters, cells, units, die, problems, reached=""):
    """The largest distance from a standard cell's centre to its nearest cluster; every cell beyond the limit fails."""
    um = float(units)
    boxes = [(name, cluster["box"]) for name, cluster in sorted(clusters.items())]
    # Candidate clusters per bin: those whose nearest distance to the bin can beat the best farthest distance.
    size = round(6.0 * units)
    columns = (die[2] - die[0]) // size + 1
    rows = (die[3] - die[1]) // size + 1
    candidates = {}
    for column in range(columns):
        for row in range(rows):
            x0, y0 = die[0] + column * size, die[1] + row * size
            x1, y1 = x0 + size, y0 + size
            near = []
            for name, b in boxes:
                dx = max(b[0] - x1, 0, x0 - b[2])
                dy = max(b[1] - y1, 0, y0 - b[3])
                fx = max(abs(x0 - min(max(x0, b[0]), b[2])), abs(x1 - min(max(x1, b[0]), b[2])))
                fy = max(abs(y0 - min(max(y0, b[1]), b[3])), abs(y1 - min(max(y1, b[1]), b[3])))
                near.append((dx + dy, fx + fy, name, b))
            best_far = min(entry[1] for entry in near)
            candidates[(column, row)] = [(name, b) for low, _, name, b in near if low <= best_far]
    limit = DISTANCE * units
    largest = (-1, None, None, None)
    beyond = 0
    for name, component in placed:
        box = box_of(component, cells, units)
        px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        key = (min(columns - 1, max(0, int((px - die[0]) // size))), min(rows - 1, max(0, int((py - die[1]) // size))))
        distance, cluster = min((box_distance(px, py, b), cluster) for cluster, b in candidates[key])
        if distance > limit:
            beyond += 1
            problems.add("distance", f"{name} ({component[0]}) at ({px / um:.2f}, {py / um:.2f}) um is {distance / um:.2f} "
                                     f"um from the nearest cluster {cluster}" + (" (its free cells)" if reached else ""))
        if distance > largest[0]:
            largest = (distance, name, (px, py), cluster)
    distance, name, (px, py), cluster = largest
    print(f"SPARE distance: {len(placed)} placed standard cells, the farthest {name} ({placed_cell(name, placed)}) at "
          f"({px / um:.2f}, {py / um:.2f}) um, {distance / um:.2f} um from {reached + ' ' if reached else ''}{cluster}; "
          f"limit {DISTANCE:g} um, {beyond} beyond")
    return distance


def placed_cell(name, placed):
    return next(component[0] for other, component in placed if other == name)


# THE MAP
def write_rst(args, clusters, spares, units, largest, spare_area, share, over_macro, roots, passed, used, free_area):
    um = float(units)
    layout = layout_name(args.def_path)
    kinds = [kind for kind in KIND_ORDER if any(k == kind for c in clusters.values() for _, k, _, _ in c["cells"])]
    # The usual contents: the counts of the clusters of odd column or row, and of even column and row.
    def counts(cluster):
        table = {}
        for _, kind, cell, _ in cluster["cells"]:
            table[kind] = table.get(kind, 0) + 1
        return table

    def cell_of(kind):
        names = sorted({cell for c in clusters.values() for _, k, cell, _ in c["cells"] if k == kind})
        return " or ".join(names)

    def usual(selection):
        seen = {}
        for cluster in selection:
            key = tuple(sorted((k, v) for k, v in counts(cluster).items() if k != "tie"))
            seen[key] = seen.get(key, 0) + 1
        return dict(max(seen, key=seen.get)) if seen else {}

    plain = usual([c for c in clusters.values() if c["column"] % 2 or c["row"] % 2])
    gated = usual([c for c in clusters.values() if not (c["column"] % 2 or c["row"] % 2)])
    ties = [counts(c).get("tie", 0) for c in clusters.values()]
    offsets = sorted((c.get("offset", 0), name) for name, c in clusters.items())
    contents = ", ".join(f"{plain[kind]} {cell_of(kind)} (``{kind}``)" for kind in KIND_ORDER if kind in plain)
    flops = sum(1 for c in clusters.values() for _, k, _, _ in c["cells"] if k == "dff")
    differing = sorted(name for name, c in clusters.items()
                       if {k: v for k, v in counts(c).items() if k != "tie"} !=
                       (gated if not (c["column"] % 2 or c["row"] % 2) else plain))
    title = "Spare cells"
    lines = [title, "-" * len(title), ""]
    lines.append(
        f"This section is generated: ``scripts/spare_map.py`` (``make {args.target}``) writes it from the layout "
        f"``{layout}`` (sha256 ``{layout_sum(args.def_path)}``); change the script or the layout, not the text."
        + ("" if passed else " The spare cell check failed on this layout."))
    lines.append("")
    if args.used:
        share_text = (f"{spare_area:.1f} um2; {len(used)} of them are used by an ECO (``{args.used}``) and "
                      f"{len(spares) - len(used):,} are free, {free_area:.1f} um2 or {share:.2f}% of the standard-cell "
                      f"area")
    else:
        share_text = f"{spare_area:.1f} um2 or {share:.2f}% of the standard-cell area"
    lines.append(
        f"The block holds {len(spares):,} spare cells for logic fixes in the metal layers only, {share_text}, "
        f"in {len(clusters)} clusters on a grid of {PITCH:g} um pitch: "
        f"{COLUMNS} columns c = 0 to {COLUMNS - 1} at x = {ORIGIN:g} + {PITCH:g}c um and {ROWS} rows r = 0 to "
        f"{ROWS - 1} at y = {ORIGIN:g} + {PITCH:g}r um. Of the {over_macro[0]} grid points over a macro or its {HALO:g} um "
        f"halo, {over_macro[1]} hold a cluster moved beside the macro and {over_macro[0] - over_macro[1]} hold none, "
        f"since no free place lies within reach. A cluster may stand up to {REACH:g} um from its grid point to keep out of the macros' "
        f"halos and of the bands {BAND:g} um wide along the west and north edges, where the port buffers stand; the "
        f"centres lie within {offsets[-1][0] / um:.2f} um of their grid points. "
        + (f"Every standard cell, the used spares among them, lies within {largest / um:.1f} um of a cluster's free "
           f"cells (limit {DISTANCE:g} um)." if largest is not None and used else
           f"Every standard cell lies within {largest / um:.1f} um of a cluster (limit {DISTANCE:g} um)."
           if largest is not None else
           f"The standard cells are not placed in this layout; the limit is {DISTANCE:g} um from any cell to a cluster."))
    lines.append("")
    gate_text = ""
    if gated:
        extra = [kind for kind in gated if kind not in plain]
        gate_text = (" The clusters of even c and even r hold " +
                     ", ".join(f"{gated[kind]} {cell_of(kind)} (``{kind}``, a clock gate)" for kind in extra) +
                     " besides.")
    lines.append(
        f"Each cluster fills {CLUSTER_ROWS} adjacent rows and holds {contents}.{gate_text} "
        + (f"Clusters that differ: {', '.join(differing)}. " if differing else "")
        + f"Every input is tied low by tie cells at the ends of the cluster's rows ("
        + (f"{min(ties)}" if min(ties) == max(ties) else f"{min(ties)} to {max(ties)}")
        + f" a cluster, {cell_of('tie')}), at most {TIE_FANOUT} inputs on a tie net "
        f"``spare_c<c>r<rr>_tie_net_<n>``, the clock gate's clock and enables among them. The {flops} flip-flops have "
        f"their clock on the core clock's tree (``{args.clock}``), each on the nearest leaf net (the output of a leaf "
        f"buffer or clock gate that clocks registers), so its clock arrives with the registers around it; an ECO "
        f"connects its data pins, and moves its clock pin to another leaf net only where the new register joins "
        f"another register group. Their scan enable and scan input are tied low, so they stand outside the scan "
        f"chains. Every output is unconnected, and every spare cell is fixed."
        + (f" This holds for the free spares; the {len(used)} used ones are the ECO's logic, "
           f"{sum(1 for name in used if spares[name][0] == SCAN_FLOP)} of them flip-flops that are registers on the "
           f"scan chains, and are marked below." if used else ""))
    lines.append("")
    lines.append(
        "An ECO finds a cell by name: cluster ``spare_c<c>r<rr>`` is the one of grid column c and row rr (two "
        "digits), and its cells are ``spare_c<c>r<rr>_<kind>_<n>``, n from 0, with kind "
        + ", ".join(f"``{kind}``" for kind in kinds if kind != "tie")
        + "; or by a query of the layout database for the instances named ``spare_*`` that are FIXED and whose "
        "outputs are unconnected, which leaves out the cells that earlier ECOs have used. A used cell's input comes "
        "off its tie net, which keeps its other inputs. The table gives each cluster's centre and bounding box in um "
        "and its cells by kind" + (", used ones included, with the count of used cells; the second table names "
                                   "each used cell and the ECO's cell that it holds." if used else "."))
    lines.append("")
    header = ["Cluster", "x", "y", "Box x0 y0 x1 y1"] + kinds + (["used"] if used else [])
    rows = []
    for name, cluster in sorted(clusters.items(), key=lambda item: (item[1]["row"], item[1]["column"])):
        b = cluster["box"]
        cx, cy = (b[0] + b[2]) / 2 / um, (b[1] + b[3]) / 2 / um
        table = counts(cluster)
        rows.append([name, f"{cx:.2f}", f"{cy:.2f}",
                     " ".join(f"{value / um:.2f}" for value in b)] + [str(table.get(kind, 0)) for kind in kinds]
                    + ([str(sum(1 for entry in cluster["cells"] if entry[0] in used))] if used else []))
    lines += table_lines(header, rows)
    if used:
        used_rows = [[name, spares[name][0], used[name]] for name in sorted(used)]
        lines += table_lines(["Used spare", "Cell", "ECO cell"], used_rows)
    Path(args.rst).write_text("\n".join(lines))
    print(f"SPARE map {args.rst}: {len(rows)} clusters, from {layout}")


def table_lines(header, rows):
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the layout (DEF)")
    parser.add_argument("--lef", nargs="+", required=True, help="the standard-cell and memory LEFs")
    parser.add_argument("--rst", help="write the Spare cells section of the integration notes here")
    parser.add_argument("--target", default="spare-map", help="the make target named in the map (spare-map)")
    parser.add_argument("--clock", default="core_clk", help="the port of the spare flip-flops' clock (core_clk)")
    parser.add_argument("--used", help="the spares an ECO has taken, one '<spare instance> <ECO cell>' a line")
    check(parser.parse_args())


if __name__ == "__main__":
    main()
