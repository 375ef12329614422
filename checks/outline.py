#!/usr/bin/env python3
"""Every shape of the block inside its outline: the special nets and pins of the DEF, the abstract's pins and
obstructions, and the GDS, each against the die of the DEF (and the abstract's SIZE).

    python3 checks/outline.py --def FINAL.def --tech-lef TECH.lef [--lef FINAL.lef] [--gds FINAL.gds] [--layers]

prints the bounding box of each source and a line per layer that leaves the outline (with --layers, every
layer), then CHECK outline PASS or FAIL. The DEF is read up to the end of its special nets; the technology LEF
gives the vias that the DEF does not define.
"""
import argparse
import re
import sys

# LAYOUT GEOMETRY
# Boxes are (x0, y0, x1, y1) in database units of their source.

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def transform(box, orient, dx, dy):
    corners = [ORIENTS[orient](x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [x + dx for x, _ in corners]
    ys = [y + dy for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def union(a, b):
    if a is None:
        return b
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


class Bounds:
    """Bounding box of all shapes and of each layer."""

    def __init__(self):
        self.total = None
        self.layers = {}
        self.count = 0

    def add(self, layer, box):
        self.total = union(self.total, box)
        self.layers[layer] = union(self.layers.get(layer), box)
        self.count += 1


# DEF
def def_statements(lines):
    """Statements (token lists) of a DEF section, up to its END line."""
    tokens = []
    for line in lines:
        if line.startswith("END "):
            break
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def number(token, previous):
    return previous if token == "*" else int(token)


def def_via(tokens):
    """Shapes of one via of the VIAS section: {layer: box} about its origin."""
    name = tokens[1]
    shapes = []
    fields = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            points = []
            while index < len(tokens) and tokens[index] == "(":
                points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                index += 4
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        values = []
        index += 2
        while index < len(tokens) and tokens[index] != "+":
            values.append(tokens[index])
            index += 1
        fields[key] = values
    if "VIARULE" in fields:
        cut_x, cut_y = map(int, fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = map(int, fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
        rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
        offsets = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes.append((cut, (-half_x, -half_y, half_x, half_y)))
        for layer, (ex, ey), (ox, oy) in ((bottom, (bottom_x, bottom_y), offsets[0:2]),
                                          (top, (top_x, top_y), offsets[2:4])):
            shapes.append((layer, (ox - half_x - ex, oy - half_y - ey, ox + half_x + ex, oy + half_y + ey)))
        shapes = [(layer, (b[0] + origin_x, b[1] + origin_y, b[2] + origin_x, b[3] + origin_y)) for layer, b in shapes]
    return name, shapes


def lef_vias(path, scale):
    """Fixed vias of a technology LEF, in the DEF's units."""
    vias = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer:
                x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
                vias[name].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return vias


def special_wiring(tokens, vias, bounds):
    """Shapes of one special net statement: paths with their width, vias on them, rectangles and polygons."""
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
            start = index
            index += 1
            if tokens[start] == "SHIELD":
                index += 1
            layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            x = y = None
            previous = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                if tokens[index] == "(":
                    x = number(tokens[index + 1], x)
                    y = number(tokens[index + 2], y)
                    index += 3
                    while tokens[index] != ")":
                        index += 1
                    index += 1
                    if previous is not None and width:
                        x0, y0 = previous
                        half = width / 2
                        if x0 == x:
                            box = (x - half, min(y0, y), x + half, max(y0, y))
                        else:
                            box = (min(x0, x), y - half, max(x0, x), y + half)
                        bounds.add(layer, box)
                    previous = (x, y)
                    continue
                name = tokens[index]
                index += 1
                if name == "MASK":
                    index += 1
                    continue
                orient = "N"
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                if name not in vias:
                    raise SystemExit("outline: via %s of the special nets is defined nowhere" % name)
                places = [(x, y)]
                if index + 6 < len(tokens) and tokens[index] == "DO":
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    places = [(x + i * step_x, y + j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                for px, py in places:
                    for via_layer, box in vias[name]:
                        bounds.add(via_layer, transform(box, orient, px, py))
            continue
        if tokens[index] == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            points = []
            while index < len(tokens) and tokens[index] == "(":
                x = number(tokens[index + 1], points[-1][0] if points else None)
                y = number(tokens[index + 2], points[-1][1] if points else None)
                points.append((x, y))
                index += 4
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            bounds.add(layer, (min(xs), min(ys), max(xs), max(ys)))
            continue
        index += 1


def def_pin(tokens, bounds):
    """Shapes of one pin: each port's layer boxes at its placement."""
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "PORT":
            shapes = []
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 1
            box = (int(tokens[index + 1]), int(tokens[index + 2]), int(tokens[index + 5]), int(tokens[index + 6]))
            shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
            index += 8
            continue
        if tokens[index] in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for layer, box in shapes:
                bounds.add(layer, transform(box, orient, x, y))
            index += 6
            continue
        index += 1


def read_def(path, tech_lef):
    """Die box, units, and the bounds of the special nets and of the pins."""
    units = die = None
    vias = {}
    special = Bounds()
    pins = Bounds()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                if tech_lef:
                    vias.update(lef_vias(tech_lef, units))
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise SystemExit("outline: the die of %s is no rectangle" % path)
                die = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            elif line.startswith("VIAS "):
                for tokens in def_statements(handle):
                    if tokens and tokens[0] == "-":
                        name, shapes = def_via(tokens)
                        vias[name] = shapes
            elif line.startswith("PINS "):
                for tokens in def_statements(handle):
                    def_pin(tokens, pins)
            elif line.startswith("SPECIALNETS "):
                for tokens in def_statements(handle):
                    special_wiring(tokens, vias, special)
                break
    if units is None or die is None:
        raise SystemExit("outline: no UNITS or DIEAREA in " + path)
    if not special.count:
        raise SystemExit("outline: %s has no special net shape" % path)
    return units, die, special, pins


# LEF ABSTRACT
def read_lef(path):
    """SIZE, origin, and the bounds of the pins and of the obstructions of the one macro, in micrometres."""
    size = None
    origin = (0.0, 0.0)
    pins = Bounds()
    obstructions = Bounds()
    target = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PORT":
                target = pins
            elif words[0] == "OBS":
                target = obstructions
            elif words[0] == "END" and len(words) == 1:
                target = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif target is not None and words[0] in ("RECT", "POLYGON"):
                values = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
                xs, ys = values[0::2], values[1::2]
                target.add(layer, (min(xs), min(ys), max(xs), max(ys)))
    if size is None:
        raise SystemExit("outline: no SIZE in " + path)
    if origin != (0.0, 0.0):
        raise SystemExit("outline: %s has ORIGIN %g %g, not 0 0" % (path, *origin))
    return size, pins, obstructions


# GDS
def read_gds(path):
    """Bounds of the top cell, with its cells and macros, by layer, in micrometres."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit("outline: %s has %d top cells" % (path, len(top)))
    top = top[0]
    bounds = Bounds()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        bounds.add("%d/%d" % (info.layer, info.datatype), (box.left, box.bottom, box.right, box.top))
    bounds.count = 0
    return top.name, bounds


# JUDGMENT
def report(label, bounds, outline, scale, failures, layers=False):
    """Prints the box of a source in micrometres and notes each layer that leaves the outline, or every layer."""
    if bounds.total is None:
        print("BOUNDS %s: no shape" % label)
        return
    box = [value / scale for value in bounds.total]
    shapes = "%d shapes on " % bounds.count if bounds.count else ""
    print("BOUNDS %s: %.3f %.3f %.3f %.3f um, %s%d layers" % (label, *box, shapes, len(bounds.layers)))
    for layer, layer_box in sorted(bounds.layers.items()):
        b = [value / scale for value in layer_box]
        beyond = []
        for side, value, limit, outside in (("west", b[0], outline[0], b[0] < outline[0]),
                                            ("south", b[1], outline[1], b[1] < outline[1]),
                                            ("east", b[2], outline[2], b[2] > outline[2]),
                                            ("north", b[3], outline[3], b[3] > outline[3])):
            if outside:
                beyond.append("%s %.0f nm" % (side, abs(value - limit) * 1000))
        if beyond:
            failures.append("%s %s" % (label, layer))
            print("OUTSIDE %s %s: %.3f %.3f %.3f %.3f um, beyond the %s" % (label, layer, *b, ", ".join(beyond)))
        elif layers:
            print("LAYER %s %s: %.3f %.3f %.3f %.3f um" % (label, layer, *b))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the die and the special nets")
    parser.add_argument("--tech-lef", help="technology LEF, for vias that the DEF does not define")
    parser.add_argument("--lef", help="the block's abstract")
    parser.add_argument("--gds", help="the block's GDS")
    parser.add_argument("--layers", action="store_true", help="print the box of every layer")
    args = parser.parse_args()

    failures = []
    units, die, special, pins = read_def(args.def_path, args.tech_lef)
    outline = [value / units for value in die]
    print("OUTLINE %s: die %.3f %.3f %.3f %.3f um" % (args.def_path, *outline))
    report("def special nets", special, outline, units, failures, args.layers)
    report("def pins", pins, outline, units, failures, args.layers)
    if args.lef:
        size, lef_pins, obstructions = read_lef(args.lef)
        if abs(size[0] - (outline[2] - outline[0])) > 0.0005 or abs(size[1] - (outline[3] - outline[1])) > 0.0005:
            failures.append("lef size")
            print("OUTSIDE lef SIZE %g BY %g is not the die of the DEF" % size)
        lef_outline = [0.0, 0.0, size[0], size[1]]
        report("lef pins", lef_pins, lef_outline, 1.0, failures, args.layers)
        report("lef obstructions", obstructions, lef_outline, 1.0, failures, args.layers)
    if args.gds:
        name, gds = read_gds(args.gds)
        report("gds %s" % name, gds, outline, 1.0, failures, args.layers)
    if failures:
        print("CHECK outline FAIL: %d sources and layers leave the outline, first: %s" % (len(failures), failures[0]))
        sys.exit(1)
    print("CHECK outline PASS: every shape within %.3f x %.3f um" % (outline[2] - outline[0], outline[3] - outline[1]))


if __name__ == "__main__":
    main()
