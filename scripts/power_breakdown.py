#!/usr/bin/env python3
"""Power and cells of the block by group, by unit and by kind of cell.

Reads sign-off's report.json and power/instances.tsv of one run, and a netlist (the synthesized one for cells,
the routed one for power). Flip-flops, clock gates and macros keep their unit in their names; every other cell is
given the unit of the nearest register, clock gate or macro input that it feeds, found by a walk back from those
pins. Clock tree, hold and repair buffers that the layout adds have their own rows.
"""
import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT = re.compile(r"^(rd_out|rdata_out|dout)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
LAYOUT_CELLS = [("clock tree", re.compile(r"^(clkbuf|clkload|sram_clock_buffer|cts)")),
                ("hold buffers", re.compile(r"^hold")),
                ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_length|input|output|load_slew|gate)")),
                ("physical", re.compile(r"^(FILLER|TAP|PHY|DECAP|fill|TAPCELL)"))]


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def clean(name):
    name = name.lstrip("\\")
    name = re.sub(r"\$_\w+$", "", name)
    return name


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "", clean(name)).split(".")
    if len(parts) < 2:
        return None
    if parts[0] in ("u_stage_a", "u_stage_b", "u_cost", "u_ring") and len(parts) > 2:
        second = re.sub(r"_(ll|ml|of)$", "_*", parts[1])
        return parts[0] + "." + second
    return re.sub(r"_(ll|ml|of)$", "_*", parts[0])


def kind_of(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    base = re.sub(r"x\w*$", "", base)
    if cell.startswith("fake"):
        return "SRAM macro"
    if base in ("DFFHQN", "SDFH", "SDFL", "DFFHQ", "DFFLQN", "ASYNC_DFFH"):
        return "flip-flop"
    if base == "ICG":
        return "clock gate"
    if base in ("INV", "CKINVDC"):
        return "inverter"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    if base in ("FA", "HA", "MAJ", "XOR2", "XNOR2", "XOR2x", "XNOR"):
        return "adder and xor"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(("FILLER", "TAP", "DECAP")):
        return "physical"
    return "other logic"


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, value in PIN.findall(match.group(3)):
            pins[pin] = [net.strip() for net in value.strip().strip("{}").split(",") if net.strip()]
        cells[match.group(2)] = (match.group(1), pins)
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def attribute(cells):
    """Unit of every cell: its own name, else the nearest register, gate or macro that it feeds."""
    driver = {}
    unit = {}
    for name, (cell, pins) in cells.items():
        macro = cell.startswith("fake")
        for pin, nets in pins.items():
            if (pin in OUTPUT_PINS and not macro) or (macro and MACRO_OUTPUT.match(pin)):
                for net in nets:
                    driver[net] = name
        if kind_of(cell) in ("flip-flop", "clock gate", "SRAM macro"):
            unit[name] = unit_of(name) or "top"
        else:
            for label, pattern in LAYOUT_CELLS:
                if pattern.match(clean(name)):
                    unit[name] = label
    queue = collections.deque()
    for name in list(unit):
        cell, pins = cells[name]
        if kind_of(cell) in ("flip-flop", "clock gate", "SRAM macro"):
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS and pin not in ("CLK", "clk", "rclk", "wclk") and not MACRO_OUTPUT.match(pin):
                    queue.extend((net, unit[name]) for net in nets)
    while queue:
        net, owner = queue.popleft()
        source = driver.get(net)
        if source is None or source in unit:
            continue
        unit[source] = owner
        for pin, nets in cells[source][1].items():
            if pin not in OUTPUT_PINS:
                queue.extend((net, owner) for net in nets)
    for name in cells:
        unit.setdefault(name, "outputs and unreached")
    return unit


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))))
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="sign-off report.json of the run")
    parser.add_argument("--instances", help="sign-off power/instances.tsv of the run")
    parser.add_argument("--routed", help="routed netlist that the power was computed on")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    args = parser.parse_args()
    power_inputs = [args.report, args.instances, args.routed]
    if any(power_inputs) and not all(power_inputs):
        fail("power needs --report, --instances and --routed together")
    if all(power_inputs):
        power_tables(args)
    cell_table(args)


def power_tables(args):

    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.report}: {error}")
    groups = ["clock", "sequential", "combinational", "macro", "leakage"]
    missing = [group for group in groups + ["power"] if f"{group}_power_mw" not in figures and group != "power"]
    if "power_mw" not in figures or missing:
        fail(f"report lacks power figures {missing}")
    total = figures["power_mw"]
    rows = [[group, f"{figures[group + '_power_mw']:.2f}", f"{100 * figures[group + '_power_mw'] / total:.1f}%"]
            for group in groups]
    rows.append(["total (leakage is part of each group)", f"{total:.2f}", "100%"])
    table("Power by group (mW, sign-off)", ["group", "mW", "share"], rows)

    routed = read_netlist(args.routed)
    routed_unit = attribute(routed)
    power = collections.defaultdict(float)
    clock_pins = collections.defaultdict(float)
    read = 0
    with open(args.instances) as instances:
        header = instances.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{args.instances}: unexpected header {header}")
        total_column = header.index("total_w")
        for line in instances:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{args.instances}: unparsed line {line.strip()}")
            name, cell, watts = fields[0], fields[1], float(fields[total_column])
            read += 1
            if watts == 0.0:
                continue
            owner = routed_unit.get(name) or routed_unit.get("\\" + name)
            if owner is None:
                owner = unit_of(name) or "not in the routed netlist"
            kind = kind_of(cell)
            if kind == "SRAM macro":
                owner = "SRAM macros (Liberty)"
            power[owner] += watts * 1000
            if kind in ("flip-flop", "clock gate"):
                clock_pins[owner] += watts * 1000
    if read == 0:
        fail(f"{args.instances}: no instance")
    assumed = figures["macro_power_mw"] - power.get("SRAM macros (Liberty)", 0.0)
    power["SRAM macros (assumed 2.5 mW each)"] = assumed
    rows = [[owner, f"{mw:.3f}", f"{clock_pins.get(owner, 0.0):.3f}"]
            for owner, mw in sorted(power.items(), key=lambda item: -item[1]) if mw >= 0.0005]
    rows.append(["total", f"{sum(power.values()):.2f}", f"{sum(clock_pins.values()):.2f}"])
    table("Power by unit (mW; flip-flops and gates in their own column)", ["unit", "mW", "of it in flops and gates"], rows)


def cell_table(args):
    synth = read_netlist(args.synth)
    synth_unit = attribute(synth)
    kinds = sorted({kind_of(cell) for cell, _ in synth.values()})
    counts = collections.defaultdict(collections.Counter)
    enabled = collections.Counter()
    for name, (cell, pins) in synth.items():
        counts[synth_unit[name]][kind_of(cell)] += 1
        if kind_of(cell) == "flip-flop" and re.search(r"\$_S?DFF(C)?E_", name):
            enabled[synth_unit[name]] += 1
    rows = []
    for owner in sorted(counts, key=lambda owner: -sum(counts[owner].values())):
        rows.append([owner, sum(counts[owner].values())] + [counts[owner][kind] for kind in kinds] + [enabled[owner]])
    rows.append(["total", sum(sum(c.values()) for c in counts.values())]
                + [sum(c[kind] for c in counts.values()) for kind in kinds] + [sum(enabled.values())])
    table("Synthesized cells by unit and kind", ["unit", "cells"] + kinds + ["flops with a hold select"], rows)


if __name__ == "__main__":
    main()
