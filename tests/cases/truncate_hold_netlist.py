#!/usr/bin/env python3
"""Write a truncated copy of a routed netlist, for the self-test of scripts/hold_causes.py.

    python3 tests/cases/truncate_hold_netlist.py NETLIST OUTPUT [--keep N] [--raw]

The copy ends just after the statement of the N-th hold buffer (default 100), then "endmodule": the module still
parses, but the instances after the cut are gone, so the hold buffers kept lose the pins they drive (and some their
drivers); hold_causes.py must fail on it. With --raw the copy is cut in the middle of that buffer's statement and
has no endmodule: the parser itself must fail.

Prints one line: TRUNCATED after <hold instance>, <kept> of <total> hold buffers kept.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--keep", type=int, default=100)
    parser.add_argument("--raw", action="store_true")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    holds = list(re.finditer(r"\n[ \t]*\w+[ \t]+(hold\d+)[ \t]*\(", text))
    if len(holds) < args.keep or args.keep < 1:
        sys.exit(f"{args.netlist} has {len(holds)} hold buffers, cannot keep {args.keep}")
    last = holds[args.keep - 1]
    end = text.index(";", last.end()) + 1
    if args.raw:
        cut = text[:(last.end() + end) // 2]
    else:
        cut = text[:end] + "\nendmodule\n"
    with open(args.output, "w") as handle:
        handle.write(cut)
    print(f"TRUNCATED after {last.group(1)}, {args.keep} of {len(holds)} hold buffers kept")


if __name__ == "__main__":
    main()
