#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan flop damaged, for the scan shift check's self-test.

The flop is the one at POSITION of CHAIN in the chain map that checks/trace_chains.py wrote
for the good netlist. Two kinds of damage:

  cut          its scan input (SI) is tied to 1'b0: the chain is cut there, which the
               chain trace must report;
  scan_enable  its scan enable (SE) is tied to 1'b0: the chain still looks whole, but the
               flop captures its functional input while shifting, which only the shift
               simulation can see;
  spare        the first spare flop of the netlist (outside the chains, its scan input on a
               spare tie-low cell) gets its scan input tied to 1'b0 instead, which the chain
               trace must report, since only a spare tie cell may hold it; with --used, the
               first one that the used list does not name.

Prints one line: DAMAGED <kind> chain <c> position <p> flop <name>, or for a spare: DAMAGED spare outside the chains flop <name>.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chain_map")
    parser.add_argument("output")
    parser.add_argument("--kind", choices=("cut", "scan_enable", "spare"), required=True)
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=1000)
    parser.add_argument("--used", help="the used spares list; its spare flops are no longer spares")
    args = parser.parse_args()
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.split()}

    with open(args.netlist) as handle:
        text = handle.read()

    flop = None
    if args.kind == "spare":
        names = re.findall(r"\n\s*SDF\w+\s+(spare_\S+)\s*\(", text)
        flop = next((name for name in names if name not in used), None)
        if flop is None:
            sys.exit(f"no spare flop in {args.netlist}")
    else:
        with open(args.chain_map) as handle:
            for line in handle:
                chain, position, name = line.split(" ", 2)
                if int(chain) == args.chain and int(position) == args.position:
                    flop = name.strip()
                    break
    if flop is None:
        sys.exit(f"no flop at chain {args.chain} position {args.position} in {args.chain_map}")

    # The instance: cell name, instance name, then its connections up to the semicolon.
    found = re.search(r"\n\s*SDF\w+\s+" + re.escape(flop) + r"\s*\(", text)
    if not found:
        sys.exit(f"instance {flop} not found in {args.netlist}")
    end = text.index(";", found.end())
    block = text[found.end():end]
    pin = "SE" if args.kind == "scan_enable" else "SI"
    damaged, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", "." + pin + "(1'b0)", block)
    if count != 1:
        sys.exit(f"pin {pin} of {flop} found {count} times")
    with open(args.output, "w") as handle:
        handle.write(text[:found.end()] + damaged + text[end:])
    where = "outside the chains" if args.kind == "spare" else f"chain {args.chain} position {args.position}"
    print(f"DAMAGED {args.kind} {where} flop {flop}")


if __name__ == "__main__":
    main()
