#!/usr/bin/env python3
"""Reads the block's hand-off views as the controller top does, and fails on a mismatch.

    python3 flow/read_views.py --lef views/fse_table_stage.lef --lib views/fse_table_stage_SS.lib \\
        --lib views/fse_table_stage_TT.lib --lib views/fse_table_stage_FF.lib --pin-order flow/pin_order.txt \\
        --limits signoff/fse_table_stage.limits.toml --config signoff/fse_table_stage.toml [--report FILE]

Abstract (LEF):
- pins: the signal pins are those of the pin order file, each on its edge, in its order along the edge (west and east
  north to south, north and south west to east), on a routing layer that runs across the edge and lies no higher than
  [routing] top_layer, inside the outline and touching the edge;
- supply pins: VDD (POWER) and VSS (GROUND) on [routing] top_supply_layer only, straps over the whole height;
- obstructions: each layer from the first routing layer up to the one below the top supply layer is blocked over the
  whole outline; on the top supply layer the obstruction leaves every supply pin open and covers the rest; the layers
  above it are free.
Timing models (Liberty, one a corner):
- the same signal pins as the abstract, with the same directions; both clocks with their clock tree paths;
- every port under a budget has its arcs to its clock: setup and hold on inputs, clock-to-output on outputs; only the
  configuration's unread inputs ([[allow]] unread_input) may have none;
- against the budgets of the functional mode ([[timing.port]], [[timing.clock]] of the limits and the configuration),
  counted from the mean clock arrival L at the block's registers, which is midway between the model's min and max clock
  tree paths (T the period, Us and Uh the setup and hold uncertainty, In and Out the delays outside the block):
      input setup     setup + L + In_max     <= T - Us
      input hold      hold                   <= L + In_min - Uh
      output setup    clock-to-output (max)  <= L + T - Out_max - Us
      output hold     clock-to-output (min)  >= L + Uh - Out_min
      through path    input to output (max)  <= T - In_max - Out_max - Us
  each arc read at the given slews and at the budget's load;
- the fast corner is faster than the slow one: clock-to-output and clock tree paths at FF below 90% of SS's.
Prints PASS, FAIL and INFO lines and exits 1 on any FAIL.
"""
import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

# Clock of each port group in the functional mode (doc/integration.rst, constraints/func.sdc); the first match binds.
CLOCK_OF = [("scan_in[15]", "ring_clk"), ("scan_out[15]", "ring_clk"), ("scan_*", "core_clk"), ("seq_*", "core_clk"),
            ("desc_*", "core_clk"), ("tbl_*", "core_clk"), ("ring_*", "ring_clk")]
GROUPS = ["seq_*", "desc_*", "tbl_*", "ring_*", "scan_*"]
EPS = 1e-6


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.args[0] if self.args else ""


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def parse_group(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";" and tokens[position] != "}":
                    value.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attrs[name] = " ".join(value)
            elif tokens[position] == "(":
                args = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(Group(name, args)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attrs.setdefault(name, args)
            else:
                raise ValueError(f"{path}: cannot read Liberty near '{name} {tokens[position]}'")
        return group

    top = Group("file", [])
    parse_group(top)
    libraries = top.all("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    """A lookup table with its indices, from its template unless it names its own."""

    def __init__(self, group, templates):
        template = templates.get(group.name)
        self.variables, self.indices = [], []
        for number in (1, 2):
            variable = template.attrs.get(f"variable_{number}") if template else None
            index = group.attrs.get(f"index_{number}") or (template.attrs.get(f"index_{number}") if template else None)
            if variable and index:
                self.variables.append(variable)
                self.indices.append(numbers(" ".join(index)))
        self.rows = [numbers(row) for row in group.attrs["values"]]

    def at(self, values):
        """Linear interpolation (and extrapolation) at {variable: value}."""
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            row = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indices[0], row, values[self.variables[0]])
        column = [interpolate(self.indices[1], row, values[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, values[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[place - 1], index[place]
    y0, y1 = values[place - 1], values[place]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Model:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        self.name = self.library.name
        match = re.search(r"_(SS|TT|FF)$", self.name) or re.search(r"_(SS|TT|FF)\.lib$", str(path))
        self.corner = match[1] if match else self.name
        self.templates = {group.name: group for group in self.library.all("lu_table_template")}
        cells = self.library.all("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0]
        self.pins = {pin.name: pin for pin in self.cell.all("pin")}
        for bus in self.cell.all("bus"):
            for pin in bus.all("pin"):
                pin.attrs.setdefault("direction", bus.attrs.get("direction", ""))
                self.pins[pin.name] = pin
        self.time_unit = self.library.attrs.get("time_unit", "1ns")

    def ps(self, value):
        scale = {"1ps": 1, "1ns": 1000, "10ps": 10, "100ps": 100}[self.time_unit.replace(" ", "")]
        return value * scale

    def arcs(self, pin, kind, related=None):
        """The timing groups of a pin with this timing_type, to this related pin."""
        found = []
        for timing in self.pins[pin].all("timing"):
            ttype = timing.attrs.get("timing_type", "combinational")
            if ttype == kind and (related is None or timing.attrs.get("related_pin") == related):
                found.append(timing)
        return found

    def value(self, timing, tables, at, side):
        """The worst (side max) or best (side min) of the named tables of a timing group, in ps."""
        values = [Table(group, self.templates).at(at) for group in timing.groups if group.kind in tables]
        if not values:
            return None
        return self.ps(max(values) if side == "max" else min(values))


# LEF
class Abstract:
    def __init__(self, path):
        text = Path(path).read_text()
        macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
        if not macro:
            raise ValueError(f"{path}: no MACRO")
        self.name, body = macro[1], macro[2]
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
        self.width, self.height = float(size[1]), float(size[2])
        self.pins = {}
        for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", pin)
            use = re.search(r"USE (\w+)", pin)
            self.pins[name] = {"direction": direction[1].lower() if direction else "",
                               "use": use[1] if use else "SIGNAL", "shapes": shapes(pin)}
        obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
        self.obstructions = shapes(obs[1]) if obs else []


def shapes(text):
    found, layer = [], None
    for line in text.splitlines():
        if match := re.match(r"\s*LAYER (\S+)", line):
            layer = match[1]
        elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line):
            found.append((layer, tuple(float(v) for v in match.groups())))
    return found


def tech_layers(path):
    """[(name, direction)] of the routing layers, bottom up."""
    text = Path(path).read_text()
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"TYPE ROUTING", body):
            direction = re.search(r"DIRECTION (\w+)", body)
            layers.append((name, direction[1] if direction else ""))
    return layers


def area(rects):
    """Area of the union of rectangles, by sweeping over x."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x0 + EPS and r[2] >= x1 - EPS)
        covered, top = 0.0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


def clip(rect, box):
    x0, y0, x1, y1 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x1 > x0 + EPS and y1 > y0 + EPS else None


# PIN ORDER
def pin_order(path):
    """{edge: [pin, ...]} in the file's order."""
    edges, edge = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) == 1 and words[0] in ("west", "east", "north", "south"):
            edge = words[0]
            edges[edge] = []
        elif len(words) == 3:
            first, last = int(words[1]), int(words[2])
            step = 1 if last >= first else -1
            edges[edge] += [f"{words[0]}[{bit}]" for bit in range(first, last + step, step)]
        else:
            edges[edge].append(words[0])
    return edges


# BUDGETS
def budgets(files, mode):
    ports, clocks, routing, allowed, unclocked = [], {}, {}, [], []
    for path in files:
        data = tomllib.loads(Path(path).read_text())
        for entry in data.get("timing", {}).get("port", []):
            if mode in entry.get("modes", [mode]):
                ports.append(entry)
        for entry in data.get("timing", {}).get("clock", []):
            if mode in entry.get("modes", [mode]):
                clocks[entry["name"]] = entry
        routing.update(data.get("routing", {}))
        for entry in data.get("allow", []):
            if entry.get("what") == "unread_input":
                allowed += entry.get("names", [])
        for entry in data.get("crossing", []):
            if entry.get("scheme") in ("reset", "static"):
                unclocked += entry.get("from", [])
    return ports, clocks, routing, allowed, unclocked


def port_budget(entries, port, key):
    """(min, max) in ps of the tightest entries that name the port: the least min and the largest max."""
    found = [entry[key] for entry in entries if key in entry and any(
        fnmatch.fnmatchcase(port, pattern) for pattern in ([entry["name"]] if isinstance(entry["name"], str) else entry["name"]))]
    if not found:
        return None
    return min(pair[0] for pair in found) * 1000, max(pair[1] for pair in found) * 1000


def port_load(entries, port):
    loads = [entry["load_ff"] for entry in entries if "load_ff" in entry and any(
        fnmatch.fnmatchcase(port, pattern) for pattern in ([entry["name"]] if isinstance(entry["name"], str) else entry["name"]))]
    return max(loads) if loads else 10.0


def clock_of(port):
    return next((clock for pattern, clock in CLOCK_OF if port == pattern or fnmatch.fnmatchcase(port, pattern)), None)


def group_of(port):
    return next((pattern for pattern in GROUPS if fnmatch.fnmatchcase(port, pattern)), "other")


class Judge:
    def __init__(self):
        self.failures, self.lines = 0, []

    def say(self, text):
        print(text)
        self.lines.append(text)

    def check(self, ok, what, detail):
        self.say(f"{'PASS' if ok else 'FAIL'} {what}: {detail}")
        if not ok:
            self.failures += 1
        return ok

    def info(self, text):
        self.say(f"INFO {text}")


def read_abstract(judge, lef, order, layers, routing):
    names = [name for name, _ in layers]
    direction = dict(layers)
    top_layer = routing.get("top_layer", names[-1])
    supply_layer = routing.get("top_supply_layer", names[-1])
    width, height = lef.width, lef.height
    outline = (0.0, 0.0, width, height)
    judge.info(f"abstract {lef.name}: {width} x {height} um, {len(lef.pins)} pins, "
               f"{len(lef.obstructions)} obstruction rectangles")

    # SIGNAL PINS
    signal = {name: pin for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = [pin for edge in order.values() for pin in edge]
    judge.check(set(signal) == set(listed) and len(listed) == len(set(listed)), "pins/names",
                f"{len(signal)} signal pins in the abstract, {len(listed)} in the pin order"
                + "".join(f"; {label}: {', '.join(sorted(names_)[:6])}" for label, names_ in (
                    ("not in the pin order", set(signal) - set(listed)), ("not in the abstract", set(listed) - set(signal))) if names_))

    def edge_of(rect):
        x0, y0, x1, y1 = rect
        touching = [edge for edge, hit in (("west", x0 <= EPS), ("east", x1 >= width - EPS), ("south", y0 <= EPS),
                                           ("north", y1 >= height - EPS)) if hit]
        return touching[0] if len(touching) == 1 else ("corner" if touching else "inside")

    placed = {}
    for name, pin in signal.items():
        rects = [rect for layer, rect in pin["shapes"]]
        if not rects:
            judge.check(False, f"pins/{name}", "has no shape")
            continue
        layer, rect = pin["shapes"][0]
        placed[name] = (edge_of(rect), layer, rect)
    for edge, pins in order.items():
        present = [pin for pin in pins if pin in placed]
        wrong = [f"{pin} on the {placed[pin][0]} edge" for pin in present if placed[pin][0] != edge]
        judge.check(not wrong, f"pins/edge/{edge}", f"{len(present) - len(wrong)} of {len(pins)} pins on the {edge} edge"
                    + (f"; {', '.join(wrong[:6])}" if wrong else ""))
        along = [pin for pin in present if placed[pin][0] == edge]
        if edge in ("west", "east"):
            key = lambda pin: -(placed[pin][2][1] + placed[pin][2][3])
        else:
            key = lambda pin: placed[pin][2][0] + placed[pin][2][2]
        seen = sorted(along, key=key)
        wanted = [pin for pin in pins if pin in along]
        first = next((i for i, (a, b) in enumerate(zip(seen, wanted)) if a != b), None)
        judge.check(first is None, f"pins/order/{edge}",
                    f"{len(seen)} pins in the order of the pin order file, {'north to south' if edge in ('west', 'east') else 'west to east'}"
                    if first is None else f"position {first + 1} holds {seen[first]} where the pin order has {wanted[first]}")
        across = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
        used = sorted({placed[pin][1] for pin in along}, key=lambda name: names.index(name) if name in names else -1)
        bad = [f"{pin} on {placed[pin][1]}" for pin in along if placed[pin][1] not in names
               or direction[placed[pin][1]] != across or names.index(placed[pin][1]) > names.index(top_layer)]
        judge.check(not bad, f"pins/layers/{edge}", f"{', '.join(used)} ({across.lower()}, up to {top_layer})"
                    + (f"; {', '.join(bad[:6])}" if bad else ""))
    outside = [name for name, (edge, layer, rect) in placed.items() if rect[0] < -EPS or rect[1] < -EPS
               or rect[2] > width + EPS or rect[3] > height + EPS]
    judge.check(not outside, "pins/inside", f"{len(placed) - len(outside)} signal pins inside the outline"
                + (f"; outside: {', '.join(outside[:6])}" if outside else ""))

    # SUPPLY PINS
    supply = {name: pin for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supply.values())
    judge.check(uses == ["GROUND", "POWER"], "supply/nets", "supply pins " + ", ".join(f"{n} ({p['use']})" for n, p in sorted(supply.items())))
    pin_rects = []
    for name, pin in sorted(supply.items()):
        layers_used = sorted({layer for layer, rect in pin["shapes"]})
        full = [rect for layer, rect in pin["shapes"] if rect[1] <= EPS and rect[3] >= height - EPS]
        widths = sorted({round(rect[2] - rect[0], 4) for layer, rect in pin["shapes"]})
        xs = sorted(rect[0] for layer, rect in pin["shapes"])
        pitches = sorted({round(b - a, 4) for a, b in zip(xs, xs[1:])})
        judge.check(layers_used == [supply_layer] and len(full) == len(pin["shapes"]) and pin["shapes"],
                    f"supply/{name}", f"{len(pin['shapes'])} straps on {', '.join(layers_used)} (top supply layer {supply_layer}), "
                    f"{len(full)} over the whole height, width {', '.join(map(str, widths))} um, pitch {', '.join(map(str, pitches))} um, "
                    f"first at x = {min(xs) if xs else '-'} um")
        pin_rects += [rect for layer, rect in pin["shapes"] if layer == supply_layer]

    # OBSTRUCTIONS
    by_layer = {}
    for layer, rect in lef.obstructions:
        by_layer.setdefault(layer, []).append(rect)
    outline_area = width * height
    supply_index = names.index(supply_layer)
    blocked, free = [], []
    for index, name in enumerate(names):
        rects = by_layer.get(name, [])
        inside = [r for r in (clip(rect, outline) for rect in rects) if r]
        share = area(inside) / outline_area
        beyond = [rect for rect in rects if rect[0] < -EPS or rect[1] < -EPS or rect[2] > width + EPS or rect[3] > height + EPS]
        reach = ""
        if beyond:
            reach = (f", reaching {max(max(-r[1], r[3] - height) for r in beyond) * 1000:.0f} nm beyond the north or south edge"
                     if any(r[1] < -EPS or r[3] > height + EPS for r in beyond) else "")
            reach += (f", {max(max(-r[0], r[2] - width) for r in beyond) * 1000:.0f} nm beyond the west or east edge"
                      if any(r[0] < -EPS or r[2] > width + EPS for r in beyond) else "")
        if index < supply_index:
            judge.check(share >= 1 - 1e-6, f"obstruction/{name}", f"{share:.1%} of the outline blocked{reach}")
            blocked.append(name)
        elif index == supply_index:
            over_pins = area([r for r in (clip(a, b) for a in rects for b in pin_rects) if r])
            open_area = area([r for r in (clip(rect, outline) for rect in pin_rects) if r])
            covered = area(inside + [r for r in (clip(rect, outline) for rect in pin_rects) if r]) / outline_area
            judge.check(over_pins <= 1e-6 and covered >= 1 - 1e-6, f"obstruction/{name}",
                        f"{share:.1%} of the outline blocked, {over_pins:.3f} um2 of it over the supply pins, "
                        f"{open_area / outline_area:.1%} open at the supply pins, pins and obstruction cover {covered:.1%}{reach}")
            blocked.append(f"{name} (but the supply pins)")
        else:
            judge.check(not rects, f"obstruction/{name}", "free over the block" if not rects else f"{share:.1%} blocked")
            free.append(name)
    other = sorted(set(by_layer) - set(names))
    judge.info(f"blocked over the block: {', '.join(blocked)}; free: {', '.join(free) or 'none'}"
               + (f"; also obstructed, not routing layers: {', '.join(other)}" if other else ""))
    return signal


def read_models(judge, models, signal, entries, clocks, allowed, unclocked, slews):
    clock_slew, data_slew = slews
    lef_directions = {name: pin["direction"] for name, pin in signal.items()}
    rows = []
    for model in models:
        corner = model.corner
        lib_pins = {name: pin for name, pin in model.pins.items()}
        directions = {name: pin.attrs.get("direction", "") for name, pin in lib_pins.items()}
        judge.check(set(directions) == set(lef_directions) and all(directions[n] == lef_directions[n] for n in directions),
                    f"model/{corner}/pins", f"{len(directions)} pins, the abstract's names and directions"
                    if set(directions) == set(lef_directions) else
                    f"differ from the abstract: {', '.join(sorted(set(directions) ^ set(lef_directions))[:6])}")
        judge.check(not [n for n in directions if n in lef_directions and directions[n] != lef_directions[n]],
                    f"model/{corner}/directions", "each pin's direction equals the abstract's")

        # CLOCKS
        latency = {}
        for clock in clocks:
            if clock not in lib_pins or lib_pins[clock].attrs.get("clock") != "true":
                judge.check(False, f"model/{corner}/{clock}", "no clock pin")
                continue
            at = {"input_net_transition": clock_slew, "related_pin_transition": clock_slew}
            early = [model.value(t, ("cell_rise",), at, "min") for t in model.arcs(clock, "min_clock_tree_path")]
            late = [model.value(t, ("cell_rise",), at, "max") for t in model.arcs(clock, "max_clock_tree_path")]
            if not judge.check(bool(early and late), f"model/{corner}/{clock}/tree", "min and max clock tree paths"):
                continue
            latency[clock] = (min(early), max(late))
        for clock, (early, late) in latency.items():
            judge.info(f"{corner} {clock}: clock tree path {early:.1f} to {late:.1f} ps, mean arrival L = {(early + late) / 2:.1f} ps")
            periods = [model.value(t, ("rise_constraint", "fall_constraint"), {}, "max") for t in model.arcs(clock, "minimum_period")]
            if periods:
                period = clocks[clock]["period_ns"] * 1000
                judge.check(max(periods) <= period, f"model/{corner}/{clock}/period",
                            f"minimum period {max(periods):.1f} ps inside the block, against {period:.0f} ps")

        # ASYNCHRONOUS AND STATIC INPUTS
        # Resets and static ports ([[crossing]] of scheme reset or static) have a setup arc from their delay bound and
        # no hold arc; they are under no port budget.
        for name in sorted(n for n in lib_pins if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", n), p) or n == p for p in unclocked)):
            setups = [(t.attrs.get("related_pin"), model.value(t, ("rise_constraint", "fall_constraint"),
                       {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}, "max"))
                      for t in model.arcs(name, "setup_rising")]
            holds = model.arcs(name, "hold_rising")
            judge.check(not holds, f"model/{corner}/{name}/unclocked",
                        f"asynchronous or static input: setup {', '.join(f'{v:.1f} ps to {r}' for r, v in setups) or 'none'}, "
                        f"{'no hold arc' if not holds else 'a hold arc'}")

        # PORT ARCS
        worst = {}
        for name, pin in sorted(lib_pins.items()):
            if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), p) or name == p for p in unclocked):
                continue
            budget_in = port_budget(entries, name, "input_ns")
            budget_out = port_budget(entries, name, "output_ns")
            clock = clock_of(name)
            direction = directions[name]
            budget = budget_in if direction == "input" else budget_out
            if name in clocks or budget is None or clock is None:
                continue
            if clock not in latency or clock not in clocks:
                continue
            period, (hold_u, setup_u) = clocks[clock]["period_ns"] * 1000, [u * 1000 for u in clocks[clock]["uncertainty_ns"]]
            mean = sum(latency[clock]) / 2
            group = (group_of(name), clock)
            related = {t.attrs.get("related_pin") for t in pin.all("timing")
                       if t.attrs.get("timing_type", "combinational") not in ("combinational",)}
            strange = sorted(r for r in related if r != clock)
            if strange:
                judge.check(False, f"model/{corner}/{name}/clock", f"arcs to {', '.join(strange)}, where {clock} is expected")
            if direction == "input":
                at = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                setups = [model.value(t, ("rise_constraint", "fall_constraint"), at, "max") for t in model.arcs(name, "setup_rising", clock)]
                holds = [model.value(t, ("rise_constraint", "fall_constraint"), at, "max") for t in model.arcs(name, "hold_rising", clock)]
                if not setups or not holds:
                    ok = name in allowed
                    judge.check(ok, f"model/{corner}/{name}/arcs", f"{'no' if not setups and not holds else 'only one of'} setup and hold to {clock}"
                                + (", an unread input of the configuration" if ok else ""))
                    continue
                setup, hold = max(setups), max(holds)
                margins = {"setup": period - setup_u - budget[1] - mean - setup, "hold": mean + budget[0] - hold_u - hold}
                entry = worst.setdefault(group + ("input",), {"ports": 0})
                entry["ports"] += 1
                for key, value, margin in (("setup", setup, margins["setup"]), ("hold", hold, margins["hold"])):
                    if key not in entry or margin < entry[key][1]:
                        entry[key] = (value, margin, name)
                entry["budget"] = budget
            else:
                load = port_load(entries, name)
                at = {"input_net_transition": clock_slew, "related_pin_transition": clock_slew,
                      "total_output_net_capacitance": load}
                arcs = model.arcs(name, "rising_edge", clock)
                if not arcs:
                    judge.check(False, f"model/{corner}/{name}/arcs", f"no clock-to-output arc from {clock}")
                    continue
                late = max(model.value(t, ("cell_rise", "cell_fall"), at, "max") for t in arcs)
                early = min(model.value(t, ("cell_rise", "cell_fall"), at, "min") for t in arcs)
                margins = {"max": mean + period - budget[1] - setup_u - late, "min": early - (mean + hold_u - budget[0])}
                entry = worst.setdefault(group + ("output",), {"ports": 0})
                entry["ports"] += 1
                for key, value, margin in (("max", late, margins["max"]), ("min", early, margins["min"])):
                    if key not in entry or margin < entry[key][1]:
                        entry[key] = (value, margin, name)
                entry["budget"] = budget
                # Through paths from inputs to this output share both budgets.
                for timing in model.arcs(name, "combinational"):
                    source = timing.attrs.get("related_pin")
                    source_budget = port_budget(entries, source, "input_ns") or (0, 0)
                    through = model.value(timing, ("cell_rise", "cell_fall"), {"input_net_transition": data_slew,
                                                                              "total_output_net_capacitance": load}, "max")
                    limit = period - source_budget[1] - budget[1] - setup_u
                    key = group + ("through",)
                    entry = worst.setdefault(key, {"ports": 0})
                    entry["ports"] += 1
                    if "max" not in entry or limit - through < entry["max"][1]:
                        entry["max"] = (through, limit - through, f"{source} to {name}")
                    entry["budget"] = (source_budget[1], budget[1])
        for (group, clock, kind), entry in sorted(worst.items()):
            keys = {"input": ("setup", "hold"), "output": ("max", "min"), "through": ("max",)}[kind]
            for key in keys:
                value, margin, port = entry[key]
                label = {"setup": "setup", "hold": "hold", "max": "clock-to-output max", "min": "clock-to-output min"}[key]
                if kind == "through":
                    label = "input-to-output"
                budget = entry["budget"]
                judge.check(margin >= 0, f"model/{corner}/{group}/{kind}/{key}",
                            f"{label} {value:.1f} ps at {port} against {clock}, margin {margin:+.1f} ps "
                            f"(budget outside {budget[1]:.0f} ps; {entry['ports']} ports)")
                rows.append((corner, group, clock, kind, label, value, margin, port))
    return rows


def compare_corners(judge, models, clocks, slews):
    by_corner = {model.corner: model for model in models}
    if "SS" not in by_corner or "FF" not in by_corner:
        judge.info("no SS and FF pair of models to compare")
        return
    slow, fast = by_corner["SS"], by_corner["FF"]
    clock_slew = slews[0]
    at = {"input_net_transition": clock_slew, "related_pin_transition": clock_slew, "total_output_net_capacitance": 10.0}
    ratios = []
    for name, pin in fast.pins.items():
        for timing in fast.arcs(name, "rising_edge") + fast.arcs(name, "max_clock_tree_path") + fast.arcs(name, "minimum_period"):
            kind, related = timing.attrs.get("timing_type"), timing.attrs.get("related_pin")
            counterpart = [t for t in slow.arcs(name, kind, related) if t.attrs.get("sdf_cond") == timing.attrs.get("sdf_cond")]
            if counterpart:
                tables = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
                a = fast.value(timing, tables, at, "max")
                b = slow.value(counterpart[0], tables, at, "max")
                if a and b:
                    ratios.append((a / b, f"{kind} of {name}"))
    ratios.sort()
    worst = ratios[-1] if ratios else None
    judge.check(worst is not None and worst[0] < 0.9, "model/corners",
                f"FF takes {ratios[len(ratios) // 2][0]:.2f} of SS's clock-to-output, clock tree delay and minimum period "
                f"(median), {worst[0]:.2f} at most ({worst[1]})" if ratios else "no arcs to compare")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--limits", required=True, help="the locked limits: clocks, port budgets, routing layers")
    parser.add_argument("--config", help="the sign-off configuration: more port budgets, unread inputs")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock-slew", type=float, default=40.0, help="slew at the clock ports, ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="slew at the data inputs, ps")
    parser.add_argument("--report", help="also write the lines to this file")
    args = parser.parse_args()

    judge = Judge()
    entries, clocks, routing, allowed, unclocked = budgets([args.limits] + ([args.config] if args.config else []), args.mode)
    layers = tech_layers(args.tech_lef)
    lef = Abstract(args.lef)
    order = pin_order(args.pin_order)
    judge.info(f"reading {args.lef} against {args.pin_order}, budgets of mode {args.mode} from "
               f"{', '.join(filter(None, (args.limits, args.config)))}; arcs at {args.clock_slew:g} ps clock slew, "
               f"{args.data_slew:g} ps data slew")
    signal = read_abstract(judge, lef, order, layers, routing)
    models = [Model(path) for path in args.lib]
    read_models(judge, models, signal, entries, clocks, allowed, unclocked, (args.clock_slew, args.data_slew))
    compare_corners(judge, models, clocks, (args.clock_slew, args.data_slew))
    verdict = f"{'FAIL' if judge.failures else 'PASS'} read_views: {judge.failures} mismatches"
    judge.say(verdict)
    if args.report:
        Path(args.report).write_text("\n".join(judge.lines) + "\n")
    sys.exit(1 if judge.failures else 0)


if __name__ == "__main__":
    main()
