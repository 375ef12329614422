#!/usr/bin/env python3
"""Write a copy of a netlist with one register added in front of another register's D, for the ECO diff's self-test.

The new register u_stage_b.u_streamer.desc_hold[3] takes the D net and the clock of u_stage_b.u_streamer.desc_data[3],
whose D then comes from the new register's output: one register the release does not add, and one common register
with a new source.
"""

import re
import sys

TARGET = r"\u_stage_b.u_streamer.desc_data[3]"
EXTRA = r"\u_stage_b.u_streamer.desc_hold[3]$_DFF_P_"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_extra_register.py NETLIST OUT")
    text = open(sys.argv[1]).read()
    pattern = re.compile(r"(  DFFHQNx\d_ASAP7_75t_L " + re.escape(TARGET) + r"\$\S*  \(\n"
                         r"    \.QN\([^)]*\),\n    \.CLK\(([^)]*)\),\n    \.D\()([^)]*)(\)\n  \);\n)")
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"expected one register {TARGET} in {sys.argv[1]}, found {len(found)}")
    head, clock, data, tail = found[0]
    extra = f"  DFFHQNx1_ASAP7_75t_L {EXTRA}  (\n    .QN(_eco_extra_q_),\n    .CLK({clock}),\n    .D({data})\n  );\n"
    text = text.replace(head + data + tail, head + "_eco_extra_q_" + tail + extra, 1)
    text = text.replace("\n  wire ", "\n  wire _eco_extra_q_;\n  wire ", 1)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"DAMAGED {sys.argv[2]}: {EXTRA.lstrip(chr(92))} added in front of the D of {TARGET.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
