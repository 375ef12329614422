#!/usr/bin/env python3
"""ECO netlist check: the patched synthesized netlist against the base, register by register."""

import argparse
import glob
import gzip
import json
import os
import re
import sys
import time

NAME = "eco_diff"
LIBERTY = re.compile(rb'\b(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)'
                     rb'|\b(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";\n]*)')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)$")
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
EXPRESSION = re.compile(r"^[\w\s()~&|^]+$")
BUFFERS = {"A": False, "!A": True, "(!A)": True}
KINDS = {"r": "registers", "m": "macros", "p": "ports", "g": "clock gates", "c": "constants", "u": "undriven", "o": "open"}
NODES = 2000000


class Unreadable(Exception):
    """The input holds something the check cannot read."""


class TooLarge(Exception):
    """A decision diagram grew beyond NODES."""


def finish(passed, text):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def listing(names, limit=20):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# LOGIC
class Logic:
    """Reduced ordered decision diagrams over the inputs of both netlists; node 0 is false, node 1 true."""

    def __init__(self):
        self.nodes, self.unique, self.cache, self.levels = [(1 << 30, 0, 0), (1 << 30, 1, 1)], {}, {}, {}

    def variable(self, name):
        return Bit(self, self.node(self.levels.setdefault(name, len(self.levels)), 0, 1))

    def node(self, level, low, high):
        if low == high:
            return low
        if (level, low, high) not in self.unique:
            if len(self.nodes) >= NODES:
                raise TooLarge()
            self.unique[level, low, high] = len(self.nodes)
            self.nodes.append((level, low, high))
        return self.unique[level, low, high]

    def apply(self, operator, left, right):
        if left < 2 and right < 2:
            return {"&": left & right, "|": left | right, "^": left ^ right}[operator]
        if left == right:
            return 0 if operator == "^" else left
        if operator != "^" and (left < 2 or right < 2):
            constant, other = (left, right) if left < 2 else (right, left)
            return other if (constant == 1) == (operator == "&") else constant
        key = (operator, min(left, right), max(left, right))
        if key not in self.cache:
            (left_level, left_low, left_high), (right_level, right_low, right_high) = self.nodes[left], self.nodes[right]
            level = min(left_level, right_level)
            left_low, left_high = (left_low, left_high) if left_level == level else (left, left)
            right_low, right_high = (right_low, right_high) if right_level == level else (right, right)
            self.cache[key] = self.node(level, self.apply(operator, left_low, right_low),
                                        self.apply(operator, left_high, right_high))
        return self.cache[key]


class Bit:
    """A decision diagram node with the operators of a Liberty function."""

    def __init__(self, logic, node):
        self.logic, self.node = logic, node

    def __and__(self, other):
        return Bit(self.logic, self.logic.apply("&", self.node, other.node))

    def __or__(self, other):
        return Bit(self.logic, self.logic.apply("|", self.node, other.node))

    def __xor__(self, other):
        return Bit(self.logic, self.logic.apply("^", self.node, other.node))

    def __invert__(self):
        return Bit(self.logic, self.logic.apply("^", self.node, 1))


# LIBERTY
def read_liberty(paths, macros):
    """{cell: kind, inputs, outputs, clock pins, bus pins, compiled output functions}."""
    cells = {}
    for path in paths:
        with (gzip.open if path.endswith(".gz") else open)(path, "rb") as handle:
            data = handle.read()
        cell = pin = None
        for match in LIBERTY.finditer(data):
            group, value = (match.group(1) or match.group(3)).decode(), (match.group(2) or match.group(4)).decode().strip()
            if group == "cell":
                cell = cells[value] = {"kind": "macro" if path in macros else "logic", "inputs": [], "outputs": [],
                                       "clocks": set(), "buses": set(), "functions": {}}
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = None if "[" in value else value
                if pin and group == "bus":
                    cell["buses"].add(pin)
            elif group in ("ff", "latch", "clock_gating_integrated_cell") and cell["kind"] not in ("gate", "macro"):
                cell["kind"] = {"ff": "register", "latch": "unknown"}.get(group, "gate")
            elif pin and group == "direction" and value in ("input", "output"):
                cell[value + "s"].append(pin)
            elif pin and group == "clock" and value == "true":
                cell["clocks"].add(pin)
            elif pin and group == "function":
                cell["functions"][pin] = value.replace(" ", "")
    for cell in cells.values():
        if cell["kind"] != "logic":
            continue
        if not cell["inputs"]:
            cell["kind"] = "constant" if set(cell["functions"].values()) in ({"0"}, {"1"}) else "unknown"
            continue
        expressions = {pin: function.replace("!", "~").replace("*", "&").replace("+", "|")
                       for pin, function in cell["functions"].items()}
        cell["code"] = {pin: compile(text, pin, "eval") for pin, text in expressions.items() if EXPRESSION.match(text)}
        if set(cell["code"]) != set(cell["outputs"]):
            cell["kind"] = "unknown"
    return cells


# VERILOG
class Netlist:
    """A flat structural netlist: ports, instances and the driver of every net bit."""

    def __init__(self, path, library):
        with open(path, encoding="utf-8", errors="replace") as handle:
            self.tokens = TOKEN.findall(re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S))
        self.at, self.library, self.ranges, self.ports, self.instances, self.driver = 0, library, {}, {}, [], {}
        self.support_memo, self.function_memo = {}, {}
        self.parse()
        self.registers, self.gates = {}, {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drive(bit, ("port", bit))
        for number, (cell_name, name, pins) in enumerate(self.instances):
            cell = library[cell_name]
            for pin in cell["outputs"]:
                for bit, net in enumerate(reversed(pins.get(pin, []))):
                    self.drive(net, (number, pin, bit))
            if cell["kind"] == "register":
                if SUFFIX.sub("", name) in self.registers:
                    raise Unreadable(f"two registers named {SUFFIX.sub('', name)}")
                self.registers[SUFFIX.sub("", name)] = number
            elif cell["kind"] == "gate":
                self.gates[number] = name

    def take(self, expected=None):
        token = self.tokens[self.at]
        self.at += 1
        if expected is not None and token != expected:
            raise Unreadable(f"'{expected}' expected, '{token}' found at '{' '.join(self.tokens[self.at - 6:self.at + 4])}'")
        return token

    def span(self, name):
        """Bits of a name with an optional [high] or [high:low], most significant first."""
        if self.tokens[self.at] != "[":
            high, low = self.ranges.get(name, (None, None))
            if high is None:
                return [name]
        else:
            self.take("[")
            high = low = int(self.take())
            if self.tokens[self.at] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.take() == ",":
                bits += self.expression()
            self.at -= 1
            self.take("}")
            return bits
        constant = CONSTANT.match(token)
        if constant:
            value = int(constant.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in range(int(constant.group(1)) - 1, -1, -1)]
        if not (token[0].isalpha() or token[0] in "_\\"):
            raise Unreadable(f"net expected, '{token}' found")
        return self.span(token)

    def parse(self):
        self.take("module")
        self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "wire"):
                span = None
                if self.tokens[self.at] == "[":
                    span = (int(self.tokens[self.at + 1]), int(self.tokens[self.at + 3]))
                    for token in ("[", None, ":", None, "]"):
                        self.take(token)
                while True:
                    name = self.take()
                    if span:
                        self.ranges[name] = span
                    if word != "wire":
                        self.ports.update((bit, word) for bit in self.span(name))
                    if self.take() == ";":
                        break
            elif word[0].isalpha() or word[0] == "_":
                self.instance(word)
            else:
                raise Unreadable(f"unparsed statement at '{' '.join(self.tokens[self.at - 1:self.at + 6])}'")
        if self.at != len(self.tokens):
            raise Unreadable(f"'{self.tokens[self.at]}' after endmodule: one flat module expected")

    def instance(self, cell_name):
        cell = self.library.get(cell_name)
        if cell is None or cell["kind"] == "unknown":
            raise Unreadable(f"unknown cell {cell_name}")
        name, pins = self.take(), {}
        self.take("(")
        while self.tokens[self.at] != ")":
            self.take(".")
            pin = self.take()
            if pin not in cell["inputs"] and pin not in cell["outputs"]:
                raise Unreadable(f"cell {cell_name} has no pin {pin} ({name})")
            self.take("(")
            pins[pin] = [] if self.tokens[self.at] == ")" else self.expression()
            self.take(")")
            if len(pins[pin]) > 1 and pin not in cell["buses"]:
                raise Unreadable(f"{len(pins[pin])} bits on the pin {pin} of {name}")
            if self.tokens[self.at] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell_name, name.lstrip("\\"), pins))

    def drive(self, net, driver):
        if net in self.driver or net.startswith("1'b"):
            raise Unreadable(f"net {net} has more than one driver")
        self.driver[net] = driver

    def nets(self, number, pins):
        """The nets on the pins of an instance, 'open' for a pin left unconnected."""
        connections = self.instances[number][2]
        return [net for pin in pins for net in (connections.get(pin) or ["open"])]

    # CONES
    def source(self, net):
        """The start point behind a net, or None when a combinational cell drives it."""
        if net.startswith("1'b"):
            return "c:" + net[3]
        driver = self.driver.get(net)
        if driver is None:
            return "o:open" if net == "open" else "u:undriven"
        if driver[0] == "port":
            return "p:" + driver[1]
        cell_name, name, pins = self.instances[driver[0]]
        cell = self.library[cell_name]
        return {"register": "r:" + SUFFIX.sub("", name), "gate": "g:" + name, "logic": None,
                "constant": "c:" + cell["functions"].get(driver[1], "?"),
                "macro": f"m:{name}/{driver[1]}" + (f"[{driver[2]}]" if driver[1] in cell["buses"] else "")}[cell["kind"]]

    def cone(self, nets, memo, start, combine):
        """Values of nets, iteratively and once per net: start(net, source) at start points, combine(net, inputs) else."""
        stack, visiting = list(nets), set()
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            source = self.source(net)
            if source is not None:
                memo[net] = start(net, source)
                stack.pop()
                continue
            number, pin, _ = self.driver[net]
            inputs = self.nets(number, self.library[self.instances[number][0]]["inputs"])
            missing = [each for each in inputs if each not in memo]
            if missing:
                if net in visiting:
                    raise Unreadable(f"combinational loop through {self.instances[number][1]}")
                visiting.add(net)
                stack.extend(missing)
                continue
            memo[net] = combine(number, pin, [memo[each] for each in inputs])
            visiting.discard(net)
            stack.pop()
        return [memo[net] for net in nets]

    def support(self, nets):
        def combine(number, pin, sets):
            result = max(sets, key=len)
            for each in sets:
                result = result if each <= result else result | each
            return result
        return frozenset().union(*self.cone(nets, self.support_memo, lambda net, source: frozenset((source,)), combine))

    def functions(self, nets, logic):
        """Decision diagram nodes of nets; a start point is the same variable in either netlist."""
        def start(net, source):
            if source in ("c:0", "c:1"):
                return Bit(logic, int(source[2]))
            return logic.variable(source + (self.driver[net][1] if source[0] == "r" else ""))

        def combine(number, pin, bits):
            cell = self.library[self.instances[number][0]]
            return eval(cell["code"][pin], {}, dict(zip(cell["inputs"], bits)))
        return [bit.node for bit in self.cone(nets, self.function_memo, start, combine)]

    # CLOCKS
    def clock(self, nets):
        """The clock of each net: clock gates, '!' for an inversion, down to a port or other start point."""
        chains = []
        for net in nets:
            chain = []
            while len(chain) < 1000:
                driver = self.driver.get(net)
                cell = self.library[self.instances[driver[0]][0]] if driver and driver[0] != "port" else {}
                if cell.get("kind") == "gate":
                    chain.append(self.gates[driver[0]])
                    net = self.nets(driver[0], sorted(cell["clocks"]))[0]
                elif cell.get("kind") == "logic" and len(cell["inputs"]) == 1 and cell["functions"][driver[1]] in BUFFERS:
                    chain += ["!"] if BUFFERS[cell["functions"][driver[1]]] else []
                    net = self.nets(driver[0], cell["inputs"])[0]
                else:
                    source = self.source(net)
                    chain.append(source[2:] if source else "logic of " + listing(self.support([net])))
                    break
            chains.append(" < ".join(chain).replace("! < ", "!"))
        return ", ".join(chains)

    # END POINTS
    def endpoints(self):
        """{end point: (data nets, clock nets)} of the registers, clock gates, macro inputs and output ports."""
        points = {}
        for number, (cell_name, name, pins) in enumerate(self.instances):
            cell = self.library[cell_name]
            data = [pin for pin in cell["inputs"] if pin not in cell["clocks"]]
            clocks = self.nets(number, sorted(cell["clocks"]))
            if cell["kind"] in ("register", "gate"):
                label = "register " + SUFFIX.sub("", name) if cell["kind"] == "register" else "clock gate " + name
                points[label] = (self.nets(number, data), clocks)
            elif cell["kind"] == "macro":
                for pin in data:
                    for bit, net in enumerate(reversed(self.nets(number, [pin]))):
                        points[f"macro {name}/{pin}" + (f"[{bit}]" if pin in cell["buses"] else "")] = ([net], [])
                points[f"macro {name} clock"] = ([], clocks)
        points.update(("output " + bit, ([bit], [])) for bit, direction in self.ports.items() if direction == "output")
        return points


# EXPECTATIONS
def expectations(args):
    new, read = set(args.expect), {name: set() for name in args.read_path}
    for number, line in enumerate(open(args.expectations) if args.expectations else [], 1):
        words = line.split("#")[0].split()
        if words and words[0] == "new" and len(words) == 2:
            new.add(words[1])
        elif words and words[0] == "read" and len(words) >= 2:
            read.setdefault(words[1], set()).update(words[2:])
        elif words:
            raise Unreadable(f"{args.expectations} line {number}: {line.strip()}")
    if not new:
        raise Unreadable("no expected registers")
    return new, read


def same(base, base_data, patched, patched_data, logic):
    """Whether two cones compute the same functions of their start points; False when a diagram grows too large."""
    try:
        return base.functions(base_data, logic) == patched.functions(patched_data, logic)
    except TooLarge:
        logic.__init__()
        base.function_memo.clear()
        patched.function_memo.clear()
        return False


# COMPARISON
def compare(args, new, read, base, patched):
    base_points, patched_points = base.endpoints(), patched.endpoints()
    added, removed = set(patched.registers) - set(base.registers), set(base.registers) - set(patched.registers)
    reasons, differences, gains, restructured, logic = [], [], {}, {}, Logic()
    if new - added:
        reasons.append(f"{len(new - added)} expected registers missing: {listing(new - added)}")
    if added - new:
        reasons.append(f"{len(added - new)} unexpected registers: {listing(added - new)}")
    if removed:
        reasons.append(f"{len(removed)} registers removed: {listing(removed)}")
    only = {point for point in set(base_points) ^ set(patched_points) if not point.startswith("register ")}
    if only:
        reasons.append(f"{len(only)} macro, clock gate or output end points in one netlist only: {listing(only, 5)}")
    reasons += [f"read-path register {name} not in both netlists" for name in sorted(read)
                if name not in base.registers or name not in patched.registers]
    common = sorted(set(base_points) & set(patched_points))
    for point in common:
        (base_data, base_clocks), (patched_data, patched_clocks) = base_points[point], patched_points[point]
        before, after = base.support(base_data), patched.support(patched_data)
        register = point[len("register "):]
        if before != after:
            gained, lost = after - before, before - after
            if register in read and not lost and all(source[0] == "r" and source[2:] in new and
                                                     (not read[register] or source[2:] in read[register]) for source in gained):
                gains[register] = sorted(source[2:] for source in gained)
            elif not args.structural and same(base, base_data, patched, patched_data, logic):
                restructured[point] = {"lost": sorted(lost), "gained": sorted(gained)}
            else:
                differences.append(f"{point} support: lost {listing(lost, 6) or 'nothing'}; gained {listing(gained, 6) or 'nothing'}")
        if base.clock(base_clocks) != patched.clock(patched_clocks):
            differences.append(f"{point} clock: {base.clock(base_clocks)} became {patched.clock(patched_clocks)}")
    if differences:
        changed = [re.sub(r" (support|clock): .*", "", line) for line in differences]
        reasons.append(f"{len(differences)} end points changed: {listing(changed, 10)}")
    report = {"base": args.base, "patched": args.patched, "reasons": reasons, "new_registers": {
        name: {"clock": patched.clock(patched_points["register " + name][1]),
               "support": {KINDS[kind]: sorted(source[2:] for source in patched.support(patched_points["register " + name][0])
                                               if source[0] == kind) for kind in "rpmgcuo"}} for name in sorted(added)},
              "read_path": gains, "restructured": restructured, "differences": differences,
              "counts": {"base_registers": len(base.registers), "patched_registers": len(patched.registers),
                         "new": len(added), "removed": len(removed), "common_end_points": len(common),
                         "read_path_gains": len(gains), "restructured": len(restructured)}}
    for entry in report["new_registers"].values():
        entry["support"] = {kind: names for kind, names in entry["support"].items() if names}
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--expect", action="append", default=[], help="a register the release adds")
    parser.add_argument("--read-path", action="append", default=[], help="a register whose support may gain new registers")
    parser.add_argument("--expectations", help="file of 'new REGISTER' and 'read REGISTER [NEW REGISTER ...]' lines")
    parser.add_argument("--memories", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "memories/memories.txt"))
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--structural", action="store_true",
                        help="fail on any change of structural support, even where the cones compute the same functions")
    parser.add_argument("--report")
    args = parser.parse_args()
    started = time.time()
    try:
        new, read = expectations(args)
        macros = [line.split()[2] for line in open(args.memories) if line.strip()]
        paths = sorted(glob.glob(os.path.join(args.liberty_dir, "asap7sc7p5t_*_SS_*.lib.gz")))
        paths += sorted(glob.glob(os.path.join(args.liberty_dir, "asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib")))
        if not paths:
            raise Unreadable(f"no standard-cell Liberty files in {args.liberty_dir}")
        library = read_liberty(paths + macros, set(macros))
        report = compare(args, new, read, Netlist(args.base, library), Netlist(args.patched, library))
    except (Unreadable, OSError, IndexError, KeyError, ValueError) as error:
        finish(False, f"unparsed: {error}")
    report["counts"]["seconds"] = round(time.time() - started, 1)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            json.dump(report, handle, indent=1)

    # SUMMARY
    for name, entry in report["new_registers"].items():
        print(f"NEW {name} clock {entry['clock']}")
        for kind, names in entry["support"].items():
            print(f"    {kind}: {listing(names, 40)}")
    for name, gained in report["read_path"].items():
        print(f"READ {name} gained {', '.join(gained)}")
    if report["restructured"]:
        print(f"SAME {len(report['restructured'])} end points with another structural support compute the same "
              f"functions (listed in the report): {listing(report['restructured'], 5)}")
    for line in report["differences"][:40]:
        print(f"DIFF {line}")
    if report["reasons"]:
        finish(False, "; ".join(report["reasons"]))
    counts = report["counts"]
    finish(True, f"{counts['new']} new registers, 0 removed, {counts['common_end_points']} common end points, "
                 f"{counts['read_path_gains']} read-path registers with new sources, "
                 f"{counts['restructured']} restructured, {counts['seconds']} s")


if __name__ == "__main__":
    main()
