#!/usr/bin/env python3
"""Deliberate bad input for flow/read_views.py: a copy of the abstract with seq_valid moved from the west edge to the
east edge, on its own layer and at its own height.

    python3 tests/cases/move_lef_pin.py SOURCE.lef TARGET.lef
"""
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
width = float(re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)[1])
pin = re.search(r"(  PIN seq_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*?  END seq_valid\n)", text, re.S)
if not pin:
    sys.exit(f"seq_valid has no shape in {source}")
x0, y0, x1, y1 = map(float, pin.group(2, 3, 4, 5))
if x0 != 0:
    sys.exit(f"seq_valid is not on the west edge of {source}")
moved = f"{pin[1]}{width - (x1 - x0):g} {y0:g} {width:g} {y1:g}{pin[6]}"
Path(target).write_text(text[:pin.start()] + moved + text[pin.end():])
print(f"moved seq_valid to the east edge: {width - (x1 - x0):g} {y0:g} {width:g} {y1:g}")
