#!/usr/bin/env python3
"""Trace every scan chain of a gate netlist from its scan_in port to its scan_out port.

The trace goes backwards from the scan input (SI) of every scan flop, through buffers and
inverters, to the QN output of the flop before it or to a scan_in port, and from every
scan_out port back to the last flop of its chain. From these links it walks each chain
from scan_in[i] and gives its length in flops and its output polarity (every scan flop
of the kit has only an inverted output, and every inverter on the way counts too).

It fails, with a line naming the place, when:
  - a scan input is driven by anything other than a buffer, an inverter, a scan flop
    output or a scan_in port (for example a tie cell or a logic gate): the chain is cut;
  - a flop output reaches the scan input of two flops (a fork), or a chain loops;
  - a chain does not end at its scan_out port, or a scan_in port starts no chain or two;
  - a chain mixes flops of two clock roots;
  - a scan flop is on no chain, unless it is a spare flop (named with --spare-prefix) whose
    scan input and scan enable are both tied low by a spare tie cell: spares stay outside
    the chains until an ECO takes them, and are counted apart;
  - with --used, the list of spares an ECO has taken ("<spare instance> <ECO cell>" a line):
    a listed spare flop is a functional register and must be on a chain like every other,
    an unlisted one keeps the spare rule above; a line it cannot read, or a listed name
    that is no instance of the netlist, fails too.

It writes the figures the shift bench needs as a SystemVerilog include (--svh) and a
one-line summary per chain on standard output, ending with
  TRACE PASS <n> chains ...   or   TRACE FAIL <reason>
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message, code=1):
    print(f"TRACE FAIL {message}")
    sys.exit(code)


def base_name(cell):
    return VT_SUFFIX.sub("", cell)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_library_outputs(paths):
    """Output pins of every module in the cell and macro models, keyed by the name without its Vt suffix."""
    outputs = {}
    module = re.compile(r"\bmodule\s+(\S+?)\s*[(;#]")
    decl = re.compile(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][\w\s,]*?)(?=[;)]|\binput\b|\boutput\b|,\s*(?:input|output)\b)")
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for chunk in re.split(r"\bendmodule\b", text):
            found = module.search(chunk)
            if not found:
                continue
            names = set()
            for match in decl.finditer(chunk):
                for name in match.group(1).split(","):
                    name = name.strip().split()[-1] if name.strip() else ""
                    if name:
                        names.add(name)
            outputs[base_name(found.group(1))] = names
    return outputs


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = strip_comments(handle.read())
        self.tokens = TOKEN.findall(text)
        self.pos = 0
        self.ranges = {}          # bus name -> (msb, lsb)
        self.ports = {}           # bit net -> direction
        self.instances = []       # (cell, name, {pin: [bit nets]})
        self.top = top
        self.parse()

    # Tokens
    def peek(self, ahead=0):
        index = self.pos + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SyntaxError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}', found '{token}' near token {self.pos}")
        self.pos += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            elif token == ";" and depth == 0:
                return

    # Structure
    def parse(self):
        while self.peek() is not None:
            if self.take() == "module" and self.peek() == self.top:
                self.take()
                self.skip_statement()      # port list
                self.parse_items()
                return
        raise SyntaxError(f"module {self.top} not found")

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def parse_items(self):
        while True:
            token = self.peek()
            if token is None:
                raise SyntaxError("no endmodule")
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
                self.parse_declaration()
            elif token == "assign":
                self.parse_assign()
            elif token in ("parameter", "localparam", "specify", "initial", "always"):
                self.skip_statement()
            else:
                self.parse_instance()

    def parse_declaration(self):
        kind = self.take()
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        bus = self.parse_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bus:
                self.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name):
                    self.ports[bit] = kind
            if kind == "supply0":
                self.instances.append(("<tie>", name, {"L": [name]}))
            if kind == "supply1":
                self.instances.append(("<tie>", name, {"H": [name]}))
            separator = self.take()
            if separator == ";":
                return
            if separator == "=":
                raise SyntaxError("net declaration with assignment is not handled")

    def parse_expression(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result.extend(self.parse_expression())
                separator = self.take()
                if separator == "}":
                    return result
        if "'" in token:
            width, value = token.split("'")
            radix, digits = value[0].lower(), value[1:].replace("_", "")
            if value[0] in "sS":
                radix, digits = value[1].lower(), value[2:].replace("_", "")
            width = int(width) if width else 32
            if radix == "b":
                text = digits
            elif radix == "h":
                text = "".join(("xxxx" if d in "xX" else format(int(d, 16), "04b")) for d in digits)
            elif radix == "o":
                text = "".join(("xxx" if d in "xX" else format(int(d, 8), "03b")) for d in digits)
            else:
                text = format(int(digits), "b") if digits.isdigit() else "x"
            text = text.rjust(width, "0")[-width:]
            return [f"<const{c.lower()}>" for c in text]
        if token.isdigit():
            return [f"<const{c}>" for c in format(int(token), "032b")]
        name = token
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return self.bits(name)

    def parse_assign(self):
        self.take("assign")
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else [right[0]] * (len(left) - len(right)) + right
            for index, (target, source) in enumerate(zip(left, right)):
                self.instances.append(("<assign>", f"assign:{target}", {"A": [source], "Y": [target]}))
            if self.take() == ";":
                return

    def parse_instance(self):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
        name = self.take()
        self.take("(")
        pins = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.parse_expression()
                self.take(")")
            else:
                pins[f"#{position}"] = self.parse_expression()
                position += 1
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


def read_used(path, pins_of):
    """The spare instances of the used list; fails on a line it cannot read or a name that is no instance."""
    used = set()
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the used list: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{path} line {number}: unparsed line: {line[:80]}")
        if words[0] in used:
            fail(f"{path} line {number}: spare {words[0]} listed twice")
        if words[0] not in pins_of and "\\" + words[0] not in pins_of:
            fail(f"{path} line {number}: used spare {words[0]} is no instance of the netlist")
        used.add(words[0])
    if not used:
        fail(f"{path} lists no used spare")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fse_table_stage")
    parser.add_argument("--lib", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--svh", help="write the chain figures as a SystemVerilog include")
    parser.add_argument("--map", help="write every scan flop with its chain and position (1 is next to scan_in)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of the spare cells")
    parser.add_argument("--used", help="the spares an ECO has taken, one '<spare instance> <ECO cell>' a line")
    args = parser.parse_args()

    try:
        outputs = read_library_outputs(args.lib)
    except OSError as error:
        fail(f"cannot read a model file: {error}")
    try:
        netlist = Netlist(args.netlist, args.top)
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    except (SyntaxError, ValueError) as error:
        fail(f"cannot parse the netlist: {error}")

    # Drivers of every bit net
    driver = {}
    unknown_cells = set()
    for bit, direction in netlist.ports.items():
        if direction == "input":
            driver[bit] = ("<port>", bit, None)
    for cell, name, pins in netlist.instances:
        if cell == "<assign>":
            out_pins = {"Y"}
        elif cell == "<tie>":
            out_pins = set(pins)
        else:
            out_pins = outputs.get(base_name(cell))
            if out_pins is None:
                unknown_cells.add(cell)
                continue
        for pin in out_pins & set(pins):
            for bit in pins[pin]:
                if bit.startswith("<const"):
                    continue
                if bit in driver:
                    fail(f"net {bit} has two drivers: {driver[bit][1]} and {name}")
                driver[bit] = (cell, name, pin)
    if unknown_cells:
        fail(f"no model for cells {' '.join(sorted(unknown_cells)[:10])}")

    pins_of = {name: (cell, pins) for cell, name, pins in netlist.instances}
    used = read_used(args.used, pins_of) if args.used else set()

    def source(bit, through_gates=False):
        """Follow a net backwards through buffers and inverters. Returns (kind, name, inversions, path)."""
        inversions = 0
        steps = 0
        while True:
            if bit.startswith("<const"):
                return "constant", bit, inversions
            if bit not in driver:
                return "undriven", bit, inversions
            cell, name, pin = driver[bit]
            if cell == "<port>":
                return "port", name, inversions
            kind = base_name(cell)
            if cell == "<assign>" or BUFFER.match(kind):
                bit = pins_of[name][1]["A"][0]
            elif INVERTER.match(kind):
                inversions += 1
                bit = pins_of[name][1]["A"][0]
            elif through_gates and CLOCK_GATE.match(kind):
                bit = pins_of[name][1]["CLK"][0]
            elif SCAN_FLOP.match(kind) and pin == "QN":
                return "flop", name, inversions
            else:
                return "cell", f"{name} ({cell} pin {pin})", inversions
            steps += 1
            if steps > 10000:
                return "loop", bit, inversions

    all_flops = [name for cell, name, pins in netlist.instances if SCAN_FLOP.match(base_name(cell))]
    spares = [name for name in all_flops if name.lstrip("\\").startswith(args.spare_prefix)
              and name.lstrip("\\") not in used]
    used_flops = [name for name in all_flops if name.lstrip("\\") in used]
    flops = [name for name in all_flops if name not in set(spares)]
    if not flops:
        fail("no scan flops in the netlist")
    scan_in_bits = [bit for bit in netlist.ports if bit.startswith(args.scan_in + "[") or bit == args.scan_in]
    scan_out_bits = [bit for bit in netlist.ports if bit.startswith(args.scan_out + "[") or bit == args.scan_out]
    if not scan_out_bits or len(scan_in_bits) != len(scan_out_bits):
        fail(f"{len(scan_in_bits)} scan_in and {len(scan_out_bits)} scan_out ports")
    index_of = lambda bit: int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
    chains = sorted(index_of(bit) for bit in scan_out_bits)

    # Spare flops: scan input and enable tied low by a spare tie cell, and on no chain
    problems = []
    for name in spares:
        cell, pins = pins_of[name]
        for pin in ("SI", "SE"):
            bits = pins.get(pin)
            if not bits:
                problems.append(f"spare flop {name} has no {pin} connected")
                continue
            kind, what, _ = source(bits[0])
            tie = what.split(" ")[0].lstrip("\\")
            if pin == "SI" and (kind == "flop" or (kind == "port" and what in scan_in_bits)):
                problems.append(f"spare flop {name} is on a scan chain (its SI driven by {kind} {what}) but not in "
                                f"the used list" + (f" {args.used}" if args.used else " (no --used)"))
            elif kind != "cell" or not tie.startswith(args.spare_prefix) or "TIELO" not in what:
                problems.append(f"spare flop {name} has its {pin} driven by {kind} {what}, not by a spare tie-low cell")

    # Links: which flop (or port) feeds each scan input
    following = defaultdict(list)   # flop -> [(next flop, inversions)]
    heads = defaultdict(list)       # scan_in bit -> [(flop, inversions)]
    for name in flops:
        cell, pins = pins_of[name]
        if "SI" not in pins or not pins["SI"]:
            problems.append(f"flop {name} has no scan input connected")
            continue
        kind, what, inversions = source(pins["SI"][0])
        if kind == "flop" and what in set(spares):
            problems.append(f"scan input of flop {name} is driven by spare flop {what}")
        elif kind == "flop":
            following[what].append((name, inversions))
        elif kind == "port" and what in scan_in_bits:
            heads[what].append((name, inversions))
        else:
            problems.append(f"scan input of flop {name} is driven by {kind} {what}: the chain is cut there")

    # Clock root of every flop, through the clock tree and the clock gates
    clock_root = {}
    for name in flops:
        cell, pins = pins_of[name]
        kind, what, _ = source(pins["CLK"][0], through_gates=True) if pins.get("CLK") else ("undriven", "CLK", 0)
        clock_root[name] = what if kind == "port" else f"{kind} {what}"

    # Walk every chain
    on_chain = {}
    position = {}
    figures = {}
    for index in chains:
        in_bit = f"{args.scan_in}[{index}]" if f"{args.scan_in}[{index}]" in netlist.ports else args.scan_in
        out_bit = f"{args.scan_out}[{index}]" if f"{args.scan_out}[{index}]" in netlist.ports else args.scan_out
        starts = heads.get(in_bit, [])
        if len(starts) != 1:
            problems.append(f"chain {index}: {in_bit} feeds the scan input of {len(starts)} flops")
            continue
        kind, last, out_inversions = source(out_bit)
        if kind != "flop":
            problems.append(f"chain {index}: {out_bit} is driven by {kind} {last}, not by a scan flop")
            continue
        current, inversions = starts[0]
        length = 0
        roots = set()
        broken = False
        while True:
            if current in on_chain:
                problems.append(f"chain {index}: flop {current} is reached twice (a loop, or a flop also on chain {on_chain[current]})")
                broken = True
                break
            on_chain[current] = index
            position[current] = length + 1
            roots.add(clock_root[current])
            length += 1
            inversions += 1                          # the flop's inverted output
            if current == last:
                if following.get(current):
                    problems.append(f"chain {index}: last flop {current} also feeds the scan input of {following[current][0][0]}")
                    broken = True
                break
            nexts = following.get(current, [])
            if not nexts:
                problems.append(f"chain {index}: ends at flop {current} after {length} flops, which does not reach {out_bit}")
                broken = True
                break
            if len(nexts) > 1:
                problems.append(f"chain {index}: flop {current} feeds the scan input of {len(nexts)} flops (fork)")
                broken = True
                break
            current, link_inversions = nexts[0]
            inversions += link_inversions
        if broken:
            continue
        inversions += out_inversions
        if len(roots) != 1:
            problems.append(f"chain {index}: mixes clock roots {' '.join(sorted(roots))}")
            continue
        figures[index] = (length, inversions % 2, roots.pop(), starts[0][0], last)

    missing = [name for name in flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, the first {missing[0]}")

    for index in sorted(figures):
        length, inverted, root, first, last = figures[index]
        print(f"chain {index:2d} length {length:5d} polarity {'inverted' if inverted else 'same'} clock {root} first {first} last {last}")
    for problem in problems:
        print(f"BROKEN {problem}")

    if args.svh and not problems:
        count = max(chains) + 1
        with open(args.svh, "w") as handle:
            handle.write(f"// Chain figures traced from {args.netlist}\n")
            handle.write(f"localparam int CHAINS = {count};\n")
            handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(figures[i][0]) for i in range(count)) + "};\n")
            handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(figures[i][1]) for i in range(count)) + "};\n")
            handle.write(f"localparam int LONGEST = {max(f[0] for f in figures.values())};\n")

    if args.map:
        with open(args.map, "w") as handle:
            for name in sorted(on_chain, key=lambda flop: (on_chain[flop], position[flop])):
                handle.write(f"{on_chain[name]} {position[name]} {name}\n")

    if problems:
        fail(f"{len(problems)} problems, the first: {problems[0]}")
    lengths = [figures[i][0] for i in figures]
    print(f"TRACE PASS {len(figures)} chains, {len(on_chain)} scan flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{len(spares)} spare flops outside the chains, tied low"
          + (f"; {len(used_flops)} used spare flops on the chains ({len(used)} spares used by the ECO)" if args.used else ""))


if __name__ == "__main__":
    main()
