#!/usr/bin/env python3
"""Write a copy of the used spares list without one of its lines, for the self-tests of the checks that read it.

    python3 tests/cases/drop_used_spare.py USED OUT [--kind dff]

The line dropped is the first whose spare is of the kind (a flip-flop unless named): the checks must then take that
spare, which the ECO has connected, for a free one and report it. Prints one line: DROPPED <spare> <ECO cell>.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("used")
    parser.add_argument("output")
    parser.add_argument("--kind", default="dff", help="the kind of the spare to drop (dff)")
    args = parser.parse_args()
    with open(args.used) as handle:
        lines = handle.read().splitlines()
    kind = re.compile(r"^spare_c\d+r\d+_" + re.escape(args.kind) + r"_\d+$")
    index = next((i for i, line in enumerate(lines) if line.split() and kind.match(line.split()[0])), None)
    if index is None:
        sys.exit(f"no spare of kind {args.kind} in {args.used}")
    dropped = lines.pop(index)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"DROPPED {dropped}")


if __name__ == "__main__":
    main()
