#!/usr/bin/env python3
"""Hold-repair buffers of a routed layout, counted by cause.

    python3 scripts/hold_causes.py --netlist NETLIST.v [--def LAYOUT.def] [--report OUT.txt]

The hold buffers are the instances whose name starts with "hold" and digits (hold10293). They form chains: a hold
buffer may drive another one. A chain is a maximal connected set of hold buffers (a run, or a tree where a buffer
fans out to several hold buffers); its driver is the driver of the first buffer's input net, its sinks are the pins
other than hold buffers' on the output nets of its buffers. Each chain, and each of its buffers, gets one cause,
tried in this order:

  scan_hop        every sink is the scan input SI of a scan flop (SDFH*, SDFL*);
  port_input      the driver is a top-level input port, or a buffer (an input<n> port buffer, or any non-hold
                  BUF*) whose input is driven by a top-level input port;
  macro           a sink is a pin of an SRAM macro (cell fake*);
  reg_same_leaf   every sink is a flop's D or SI and the driver is a flop whose CLK net is that of every sink flop;
  reg_cross_leaf  the same, but a sink flop's CLK net differs from the driver's;
  reg_logic       every sink is a flop's D or SI and the driver is combinational logic;
  other           anything else (up to five examples are printed).

When the sinks are flop pins of both kinds (SI and D), the majority decides: more SI than D is a scan_hop, else the
chain is judged as a D chain (reg_*); such chains are counted in the "mixed" line. The clock net of a flop is the net
on its CLK pin in the netlist; "leaf" is that net. For reg_cross_leaf it also reports the number of distinct
(driver leaf, sink leaf) pairs and the ten pairs with the most buffers (a chain with sinks on several foreign leaves
counts for each pair).

It prints a table (cause, chains, buffers, share of buffers) and the totals, to stdout and, with --report, to a file.
It exits non-zero, with HOLD ERROR lines, when it cannot account for every buffer: a netlist statement it cannot
parse (a truncated netlist among them), no hold buffer at all, a hold instance line the parser did not read as an
instance, a hold buffer without exactly one input A and one output Y net, a chain whose input net has no driver or
whose nets have no sink, a pin of unknown direction on a chain's nets, a loop of hold buffers, totals that differ from
the number of hold instances, or, with --def, a DEF whose hold components differ in number or name from the netlist's.
"""

import argparse
import collections
import re
import sys
import time

HOLD = re.compile(r"hold\d")
# Tokens of structural Verilog. An escaped identifier runs to the next white space.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+"
                   r"|/\*.*?\*/|//[^\n]*|\S", re.S)
# An instance line as the raw text has it: a cell name, then a hold instance name (counted apart from the parser).
RAW_HOLD = re.compile(r"^[ \t]*(?!(?:input|output|inout|wire|tri|assign|module)\b)[A-Za-z_][A-Za-z0-9_$]*"
                      r"[ \t]+\\?(hold\d\S*)", re.M)

STD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STD_INPUTS = re.compile(r"^(?:[A-E]\d?|CI|CLK|D|SI|SE|ENA|RESETN|SETN|R|S)$")
FLOP = re.compile(r"^(?:DFF|SDF[HL]|DHL|DLL)")  # flip-flops and latches of ASAP7
SCAN_FLOP = re.compile(r"^SDF[HL]")
ICG = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
MACRO = "fake"
BUF = re.compile(r"^BUF")
PORT_BUFFER = re.compile(r"^input\d+$")
CAUSES = ("scan_hop", "port_input", "macro", "reg_same_leaf", "reg_cross_leaf", "reg_logic", "other")


class Fail(Exception):
    pass


def direction(cell, pin):
    """'out', 'in' or None (unknown) for a pin of a cell."""
    if cell.startswith(MACRO):
        return "out" if pin.endswith("_out") else "in"
    if pin in STD_OUTPUTS:
        return "out"
    if STD_INPUTS.match(pin):
        return "in"
    return None


def parse_netlist(path):
    """Ports, bus ranges and instances (name, cell, {pin: [net bits]}) of a flat structural Verilog module."""
    with open(path) as handle:
        text = handle.read()
    raw_holds = RAW_HOLD.findall(text)
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    del text
    ntok = len(tokens)
    pos = 0

    current = None  # the instance being read

    def where():
        return "in instance %s, near token %d of %d (%s)" % (current, pos, ntok,
                                                            " ".join(tokens[max(0, pos - 6):pos + 6])[:160])

    def expect(value):
        nonlocal pos
        if pos >= ntok:
            raise Fail("netlist ends early (truncated?): expected %r at the end of the file, in instance %s"
                       % (value, current))
        if tokens[pos] != value:
            raise Fail("netlist: expected %r, found %r %s" % (value, tokens[pos], where()))
        pos += 1

    def name():
        nonlocal pos
        if pos >= ntok:
            raise Fail("netlist ends early (truncated?): expected a name at the end of the file")
        tok = tokens[pos]
        if tok[0] == "\\":
            tok = tok[1:]
        elif not (tok[0].isalpha() or tok[0] == "_"):
            raise Fail("netlist: expected a name, found %r %s" % (tok, where()))
        pos += 1
        return tok

    def number():
        nonlocal pos
        if pos >= ntok or not tokens[pos].isdigit():
            raise Fail("netlist: expected a number %s" % where())
        pos += 1
        return int(tokens[pos - 1])

    def rng():
        nonlocal pos
        if pos < ntok and tokens[pos] == "[":
            pos += 1
            msb = number()
            expect(":")
            lsb = number()
            expect("]")
            return msb, lsb
        return None

    def bits(base, msb, lsb):
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (base, i) for i in range(msb, lsb + step, step)]

    ranges = {}

    def expr():
        """Net bits of a connection expression; constants become None."""
        nonlocal pos
        if pos >= ntok:
            raise Fail("netlist ends early (truncated?) inside a connection")
        tok = tokens[pos]
        if tok == "{":
            pos += 1
            out = expr()
            while pos < ntok and tokens[pos] == ",":
                pos += 1
                out += expr()
            expect("}")
            return out
        if tok[0].isdigit():
            pos += 1
            width = int(tok.split("'")[0]) if "'" in tok else 1
            return [None] * width
        base = name()
        if pos < ntok and tokens[pos] == "[":
            pos += 1
            msb = number()
            if tokens[pos] == ":":
                pos += 1
                lsb = number()
                expect("]")
                return bits(base, msb, lsb)
            expect("]")
            return ["%s[%d]" % (base, msb)]
        if base in ranges:
            return bits(base, *ranges[base])
        return [base]

    ports = {}          # bit -> 'input' / 'output' / 'inout'
    instances = []      # (name, cell, {pin: [bits]})
    aliases = []        # (lhs bits, rhs bits) of assign statements
    expect("module")
    name()
    if tokens[pos] == "(":
        pos += 1
        while pos < ntok and tokens[pos] != ")":
            pos += 1
        expect(")")
    expect(";")
    ended = False
    while pos < ntok:
        tok = tokens[pos]
        if tok == "endmodule":
            pos += 1
            ended = True
            break
        if tok in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            pos += 1
            r = rng()
            while True:
                n = name()
                if r:
                    ranges[n] = r
                if tok in ("input", "output", "inout"):
                    for b in (bits(n, *r) if r else [n]):
                        ports[b] = tok
                if pos < ntok and tokens[pos] == ",":
                    pos += 1
                    continue
                break
            expect(";")
            continue
        if tok == "assign":
            pos += 1
            lhs = expr()
            expect("=")
            rhs = expr()
            expect(";")
            if len(lhs) != len(rhs):
                raise Fail("netlist: assign of unequal widths %s" % where())
            aliases.append((lhs, rhs))
            continue
        cell = name()
        if pos < ntok and tokens[pos] == "#":
            pos += 1
            expect("(")
            depth = 1
            while pos < ntok and depth:
                depth += {"(": 1, ")": -1}.get(tokens[pos], 0)
                pos += 1
        inst = name()
        current = "%s (%s)" % (inst, cell)
        expect("(")
        conns = {}
        if pos < ntok and tokens[pos] != ")":
            while True:
                if pos < ntok and tokens[pos] != ".":
                    raise Fail("netlist: instance %s: positional or malformed connection %s" % (inst, where()))
                expect(".")
                pin = name()
                expect("(")
                conns[pin] = [] if (pos < ntok and tokens[pos] == ")") else expr()
                expect(")")
                if pos < ntok and tokens[pos] == ",":
                    pos += 1
                    continue
                break
        expect(")")
        expect(";")
        instances.append((inst, cell, conns))
    if not ended:
        raise Fail("netlist ends without endmodule (truncated?)")
    return ports, instances, aliases, raw_holds


def def_holds(path):
    """Names of the hold components in the COMPONENTS section of a DEF."""
    names = []
    state = 0
    with open(path) as handle:
        for line in handle:
            if state == 0:
                if line.startswith("COMPONENTS"):
                    state = 1
                continue
            if line.startswith("END COMPONENTS"):
                return names
            if line.lstrip().startswith("- "):
                parts = line.split()
                if len(parts) > 1 and HOLD.match(parts[1]):
                    names.append(parts[1])
    raise Fail("DEF %s: no complete COMPONENTS section" % path)


def analyse(args, out):
    t0 = time.time()
    ports, instances, aliases, raw_holds = parse_netlist(args.netlist)

    # Assign statements make two names one net.
    canon = {}

    def find(n):
        while n in canon:
            n = canon[n]
        return n
    for lhs, rhs in aliases:
        for a, b in zip(lhs, rhs):
            if a is not None and b is not None and find(a) != find(b):
                canon[find(a)] = find(b)

    driver = {}                            # net -> (instance index | -1 for a port, pin or port name)
    sinks = collections.defaultdict(list)  # net -> [(instance index | -1, pin or port name)]
    multi = set()
    for bit, kind in ports.items():
        net = find(bit)
        if kind == "input":
            driver[net] = (-1, bit)
        elif kind == "output":
            sinks[net].append((-1, bit))
    unknown = []  # (instance index, pin, net)
    for idx, (inst, cell, conns) in enumerate(instances):
        for pin, nets in conns.items():
            d = direction(cell, pin)
            for net in nets:
                if net is None:
                    continue
                net = find(net) if canon else net
                if d == "out":
                    if net in driver:
                        multi.add(net)
                    driver[net] = (idx, pin)
                else:
                    sinks[net].append((idx, pin))
                    if d is None:
                        unknown.append((idx, pin, net))
    unknown_nets = {net: (idx, pin) for idx, pin, net in unknown}

    errors = []
    holds = {}  # instance index -> (input net, output net)
    for idx, (inst, cell, conns) in enumerate(instances):
        if not HOLD.match(inst):
            continue
        a, y = conns.get("A", []), conns.get("Y", [])
        if set(conns) != {"A", "Y"} or len(a) != 1 or len(y) != 1 or a[0] is None or y[0] is None:
            errors.append("hold buffer %s (%s) has not exactly one input A and one output Y net: %s"
                          % (inst, cell, {p: n for p, n in conns.items()}))
            continue
        holds[idx] = (find(a[0]), find(y[0]))

    raw_count = len(raw_holds)
    if raw_count == 0 and not holds:
        raise Fail("no hold buffer (no instance named hold<digits>) in %s" % args.netlist)
    parsed_names = sorted(instances[i][0] for i in holds)
    if raw_count != len(holds) + len(errors):
        errors.append("%d hold instance lines in the text, %d hold buffers parsed" % (raw_count, len(holds)))

    def label(idx, pin):
        if idx < 0:
            return "port %s" % pin
        return "%s/%s (%s)" % (instances[idx][0], pin, instances[idx][1])

    # Chains: connected sets of hold buffers, from the ones whose driver is no hold buffer.
    children = collections.defaultdict(list)
    roots = []
    for idx, (a, y) in holds.items():
        d = driver.get(a)
        if d is not None and d[0] in holds:
            children[d[0]].append(idx)
        else:
            roots.append(idx)
    chains = []  # (root, members, terminal sinks)
    seen = set()
    for root in roots:
        members, ends, stack = [], [], [root]
        while stack:
            h = stack.pop()
            if h in seen:
                continue
            seen.add(h)
            members.append(h)
            y = holds[h][1]
            if y in multi:
                errors.append("net %s of hold buffer %s has several drivers" % (y, instances[h][0]))
            for s in sinks.get(y, []):
                if s[0] in holds:
                    stack.append(s[0])
                else:
                    ends.append(s)
        chains.append((root, members, ends))
    looped = [instances[i][0] for i in holds if i not in seen]
    if looped:
        errors.append("%d hold buffers in loops without a driver outside, e.g. %s" % (len(looped), looped[:5]))

    counts = collections.Counter()     # cause -> chains
    buffers = collections.Counter()    # cause -> buffers
    mixed = collections.Counter()      # cause -> chains with SI and D sinks
    mixed_buf = collections.Counter()
    pairs = collections.Counter()      # (driver leaf, sink leaf) -> buffers
    pair_chains = collections.Counter()
    multi_pair = 0
    examples = {}                      # kind of other -> examples
    others = collections.Counter()
    other_buf = collections.Counter()
    hops = collections.Counter()
    hop_buf = collections.Counter()
    ties = 0
    for root, members, ends in chains:
        a = holds[root][0]
        rname = instances[root][0]
        d = driver.get(a)
        if d is None:
            errors.append("chain at %s (%d buffers): input net %s has no driver" % (rname, len(members), a))
            continue
        if a in multi:
            errors.append("chain at %s: input net %s has several drivers" % (rname, a))
        if not ends:
            errors.append("chain at %s (%d buffers): output net %s has no sink"
                          % (rname, len(members), holds[members[-1]][1]))
            continue
        bad = [net for h in members for net in holds[h] if net in unknown_nets]
        if bad:
            i, p = unknown_nets[bad[0]]
            errors.append("chain at %s: pin %s of unknown direction on net %s" % (rname, label(i, p), bad[0]))
            continue

        n_si = n_d = 0
        flop_sinks = []
        has_macro = False
        for i, p in ends:
            cell = instances[i][1] if i >= 0 else ""
            if i >= 0 and cell.startswith(MACRO):
                has_macro = True
            elif i >= 0 and FLOP.match(cell) and p in ("D", "SI"):
                if p == "SI" and SCAN_FLOP.match(cell):
                    n_si += 1
                else:
                    n_d += 1
                flop_sinks.append(i)
        all_flop = len(flop_sinks) == len(ends)

        port_fed = d[0] < 0 and ports.get(d[1]) == "input"
        if not port_fed and d[0] >= 0:
            dn, dc, dconns = instances[d[0]]
            if PORT_BUFFER.match(dn) or BUF.match(dc):
                da = dconns.get("A", [None])
                if len(da) == 1 and da[0] is not None:
                    up = driver.get(find(da[0]))
                    port_fed = up is not None and up[0] < 0 and ports.get(up[1]) == "input"

        is_mixed = all_flop and n_si and n_d
        cause = None
        if all_flop and n_si and (n_d == 0 or n_si > n_d):
            cause = "scan_hop"
        elif port_fed:
            cause = "port_input"
        elif has_macro:
            cause = "macro"
        elif all_flop and d[0] >= 0:
            dn, dc, dconns = instances[d[0]]
            if FLOP.match(dc) and d[1] in ("Q", "QN"):
                clk = dconns.get("CLK", [None])[0]
                sink_clks = {instances[i][2].get("CLK", [None])[0] for i in flop_sinks}
                if clk is None or None in sink_clks:
                    cause = None
                elif sink_clks == {clk}:
                    cause = "reg_same_leaf"
                else:
                    cause = "reg_cross_leaf"
                    foreign = sorted(s for s in sink_clks if s != clk)
                    if len(foreign) > 1:
                        multi_pair += 1
                    for s in foreign:
                        pairs[(clk, s)] += len(members)
                        pair_chains[(clk, s)] += 1
            elif not (FLOP.match(dc) or ICG.match(dc) or TIE.match(dc) or dc.startswith(MACRO)) \
                    and direction(dc, d[1]) == "out":
                cause = "reg_logic"
        if cause == "scan_hop":
            hop = "driver not a flop"
            if d[0] >= 0 and FLOP.match(instances[d[0]][1]):
                clk = instances[d[0]][2].get("CLK", [None])[0]
                same = all(instances[i][2].get("CLK", [None])[0] == clk for i in flop_sinks)
                hop = "same leaf" if same else "cross leaf"
            hops[hop] += 1
            hop_buf[hop] += len(members)
        if cause is None:
            cause = "other"
            if any(i < 0 for i, p in ends):
                kind = "to an output port"
            elif n_si and not all_flop:
                kind = "SI and logic sinks"
            elif not flop_sinks:
                kind = "into logic"
            else:
                kind = "flop sinks, driver %s" % (label(*d).split("(")[-1].rstrip(")").split("_ASAP7")[0]
                                                  if d[0] >= 0 else "port")
                if n_si + n_d < len(ends):
                    kind = "flop and logic sinks"
            others[kind] += 1
            other_buf[kind] += len(members)
            sk = ", ".join(label(i, p) for i, p in ends[:3]) + (" ..." if len(ends) > 3 else "")
            examples.setdefault(kind, []).append(
                "%s (%d buffers): from %s to %s" % (rname, len(members), label(*d), sk))
        counts[cause] += 1
        buffers[cause] += len(members)
        if is_mixed:
            ties += n_si == n_d
            mixed[cause] += 1
            mixed_buf[cause] += len(members)

    total = sum(buffers.values())
    if not errors and total != len(holds):
        errors.append("the causes count %d buffers, the netlist has %d" % (total, len(holds)))
    if not errors and total != raw_count:
        errors.append("the causes count %d buffers, the netlist text has %d hold instance lines" % (total, raw_count))

    def_note = ""
    if args.def_file:
        dnames = def_holds(args.def_file)
        if sorted(dnames) != parsed_names:
            only_def = sorted(set(dnames) - set(parsed_names))
            only_v = sorted(set(parsed_names) - set(dnames))
            errors.append("DEF has %d hold components, the netlist %d (only in DEF: %s; only in netlist: %s)"
                          % (len(dnames), len(parsed_names), only_def[:5], only_v[:5]))
        else:
            def_note = "; DEF agrees (%d hold components)" % len(dnames)

    if errors:
        for e in errors[:20]:
            print("HOLD ERROR " + e, file=sys.stderr)
        if len(errors) > 20:
            print("HOLD ERROR ... and %d more" % (len(errors) - 20), file=sys.stderr)
        raise Fail("%d problem(s); the buffers are not all accounted for" % len(errors))

    lines = []
    lines.append("Hold buffers by cause: %s" % args.netlist)
    lines.append("%-15s %7s %8s %7s" % ("cause", "chains", "buffers", "share"))
    for c in CAUSES:
        lines.append("%-15s %7d %8d %6.1f%%" % (c, counts[c], buffers[c], 100.0 * buffers[c] / total))
    lines.append("%-15s %7d %8d %6.1f%%" % ("total", sum(counts.values()), total, 100.0))
    lines.append("hold instances in netlist: %d (all classified)%s" % (raw_count, def_note))
    longest = max(len(m) for _, m, _ in chains)
    lines.append("chain length: mean %.2f, max %d" % (total / len(chains), longest))
    lines.append("mixed (SI and D sinks, by majority, a tie counts as D): %s%s"
                 % (", ".join("%s %d chains/%d buffers" % (c, mixed[c], mixed_buf[c]) for c in CAUSES if mixed[c])
                    or "none", " (%d ties)" % ties if ties else ""))
    lines.append("scan_hop by driver: " + ", ".join("%s %d chains/%d buffers" % (k, hops[k], hop_buf[k])
                                                    for k in sorted(hops, key=lambda k: -hop_buf[k])))
    lines.append("reg_cross_leaf: %d distinct (driver leaf, sink leaf) pairs%s; top 10 by buffers:"
                 % (len(pairs), ", %d chains reach several foreign leaves (counted in each pair)" % multi_pair
                    if multi_pair else ""))
    for (a, b), n in sorted(pairs.items(), key=lambda kv: (-kv[1], kv[0]))[:10]:
        lines.append("  %5d buffers %4d chains  %s -> %s" % (n, pair_chains[(a, b)], a, b))
    if others:
        lines.append("other by kind: " + ", ".join("%s %d chains/%d buffers" % (k, others[k], other_buf[k])
                                                   for k in sorted(others, key=lambda k: -other_buf[k])))
        # Up to five examples, taken in turn from each kind, the largest kinds first.
        picked, kinds = [], sorted(others, key=lambda k: -other_buf[k])
        for n in range(5):
            for k in kinds:
                if len(picked) < 5 and n < len(examples[k]):
                    picked.append(examples[k][n])
        lines.append("other, examples:")
        lines.extend("  " + e for e in picked)
    lines.append("(%.1f s)" % (time.time() - t0))
    text = "\n".join(lines) + "\n"
    out.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed flat structural Verilog netlist")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the same layout (hold components cross-check)")
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()
    try:
        analyse(args, sys.stdout)
    except Fail as exc:
        print("HOLD FAIL %s" % exc, file=sys.stderr)
        sys.exit(1)
    except (OSError, UnicodeDecodeError) as exc:
        print("HOLD FAIL %s" % exc, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
