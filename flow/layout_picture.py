"""Draw the block's floorplan picture from the final DEF: macros, standard-cell density, spare cells, pin edges.

Signal and supply wiring are left out, so that the macros, the standard-cell area and the pins can be told
apart at the size of the README. The picture is committed as a generated file (doc/layout.png); make picture
draws it again.

    python3 flow/layout_picture.py [--used LIST] DEF OUT.png LEF...

Colours: standard-cell density from dark (empty or filler) to light grey (dense); histogram register files
orange, state-table memories blue, symbol-transform memories green; pins of the sequence link yellow, of the
descriptor magenta, of the table stream cyan, of the ring and clocks white, of scan red; spare cell clusters
outlined in lime at their bounding box, at least SPARE_MIN pixels a side (their cells count in the density).
With --used, the spare cells that an ECO took (the first word of each line of LIST) are marked by red squares
of USED_SIZE pixels.
"""

import re
import struct
import sys
import zlib

SCALE = 1.6          # pixels per micrometre
BIN = 2.7            # micrometres a side of the squares over which cell density is taken
MARGIN = 6           # pixels around the die, where the pin marks stand
PIN_LENGTH = 5       # pixels

MACRO_COLOURS = [
    ("fakeregfile", (235, 140, 40)),
    ("fakeram_256x64", (60, 120, 230)),
    ("fakeram7_256x34", (60, 190, 90)),
]
PIN_COLOURS = [
    ("seq_", (250, 220, 40)),
    ("desc_", (230, 60, 220)),
    ("tbl_", (40, 220, 230)),
    ("scan_", (240, 60, 60)),
]
OTHER_PIN = (255, 255, 255)
# Spare cell clusters: instances spare_c<c>r<rr>_*, outlined at their bounding box, grown to a visible size.
SPARE_CLUSTER = re.compile(r"^(spare_c\d+r\d+)_")
SPARE_COLOUR = (150, 255, 40)
SPARE_MIN = 5         # pixels
USED_COLOUR = (255, 40, 40)
USED_SIZE = 3         # pixels


def read_sizes(paths):
    """Macro and cell sizes in micrometres from LEF files."""
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    """Die box, placed components and pins from a DEF, in micrometres."""
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    record = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                die = [value / units for value in numbers[:4]]
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("PINS "):
                section = "pins"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                section = None
            elif section:
                record += " " + stripped
                if stripped.endswith(";"):
                    if section == "components":
                        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
                        if match:
                            components.append((match.group(1), match.group(2), float(match.group(3)) / units,
                                               float(match.group(4)) / units, match.group(5)))
                    else:
                        match = re.match(r"\s*-\s+(\S+)", record)
                        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                        if match and layer and place and "USE POWER" not in record and "USE GROUND" not in record:
                            x = float(place.group(1)) / units
                            y = float(place.group(2)) / units
                            pins.append((match.group(1), x, y))
                    record = ""
    if die is None:
        raise SystemExit("layout_picture: no DIEAREA in " + path)
    return die, components, pins


def write_png(path, width, height, pixels):
    """Write an RGB picture; pixels is a bytearray of rows from the top."""
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw += pixels[row * width * 3:(row + 1) * width * 3]

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    arguments = sys.argv[1:]
    used = set()
    if arguments[:1] == ["--used"]:
        if len(arguments) < 2:
            raise SystemExit(__doc__)
        with open(arguments[1]) as listing:
            for line in listing:
                words = line.split()
                if words:
                    used.add(words[0])
        arguments = arguments[2:]
    if len(arguments) < 3:
        raise SystemExit(__doc__)
    def_path, out_path, lef_paths = arguments[0], arguments[1], arguments[2:]
    sizes = read_sizes(lef_paths)
    die, components, pins = read_def(def_path)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    width = int(die_width * SCALE) + 2 * MARGIN
    height = int(die_height * SCALE) + 2 * MARGIN
    pixels = bytearray([24, 24, 24] * width * height)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def to_pixel(x, y):
        return MARGIN + int((x - die[0]) * SCALE), MARGIN + int((die[3] - y) * SCALE)

    # STANDARD-CELL DENSITY
    # Cell area per square of BIN micrometres, fillers and taps left out, so that the shade shows where the logic sits.
    columns = int(die_width / BIN) + 1
    rows = int(die_height / BIN) + 1
    area = [0.0] * (columns * rows)
    macros = []
    spares = {}
    used_places = []
    missing = set()
    for name, cell, x, y, orient in components:
        if cell not in sizes:
            missing.add(cell)
            continue
        cell_width, cell_height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if any(cell.startswith(prefix) for prefix, _ in MACRO_COLOURS):
            macros.append((cell, x, y, cell_width, cell_height))
            continue
        if name in used:
            used_places.append((x + cell_width / 2, y + cell_height / 2))
        cluster = SPARE_CLUSTER.match(name)
        if cluster:
            box = spares.get(cluster.group(1), (x, y, x + cell_width, y + cell_height))
            spares[cluster.group(1)] = (min(box[0], x), min(box[1], y),
                                        max(box[2], x + cell_width), max(box[3], y + cell_height))
        if "FILLER" in cell or "TAP" in cell or "DECAP" in cell:
            continue
        column = int((x + cell_width / 2 - die[0]) / BIN)
        row = int((die[3] - y - cell_height / 2) / BIN)
        if 0 <= column < columns and 0 <= row < rows:
            area[row * columns + column] += cell_width * cell_height
    if missing:
        raise SystemExit("layout_picture: no LEF size for " + " ".join(sorted(missing)[:5]))
    for py in range(int(die_height * SCALE)):
        row = min(rows - 1, int(py / SCALE / BIN))
        for px in range(int(die_width * SCALE)):
            column = min(columns - 1, int(px / SCALE / BIN))
            density = min(1.0, area[row * columns + column] / (BIN * BIN) / 0.8)
            shade = int(40 + 170 * density)
            put(MARGIN + px, MARGIN + py, (shade, shade, shade))

    # MACROS
    for cell, x, y, cell_width, cell_height in macros:
        colour = next(colour for prefix, colour in MACRO_COLOURS if cell.startswith(prefix))
        edge = tuple(min(255, value + 60) for value in colour)
        left, top = to_pixel(x, y + cell_height)
        right, bottom = to_pixel(x + cell_width, y)
        for py in range(top, bottom):
            for px in range(left, right):
                border = py in (top, bottom - 1) or px in (left, right - 1)
                put(px, py, edge if border else colour)

    # SPARE CELL CLUSTERS
    # An outline at each cluster's bounding box, centred and grown to SPARE_MIN pixels where the box is smaller.
    for x0, y0, x1, y1 in spares.values():
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        if right - left < SPARE_MIN:
            left = (left + right - SPARE_MIN) // 2
            right = left + SPARE_MIN
        if bottom - top < SPARE_MIN:
            top = (top + bottom - SPARE_MIN) // 2
            bottom = top + SPARE_MIN
        for px in range(left, right):
            put(px, top, SPARE_COLOUR)
            put(px, bottom - 1, SPARE_COLOUR)
        for py in range(top, bottom):
            put(left, py, SPARE_COLOUR)
            put(right - 1, py, SPARE_COLOUR)

    # SPARE CELLS THAT AN ECO TOOK
    if len(used_places) != len(used):
        raise SystemExit(f"layout_picture: {len(used) - len(used_places)} of the used spares are not in {def_path}")
    for x, y in used_places:
        px, py = to_pixel(x, y)
        for dy in range(-(USED_SIZE // 2), USED_SIZE // 2 + 1):
            for dx in range(-(USED_SIZE // 2), USED_SIZE // 2 + 1):
                put(px + dx, py + dy, USED_COLOUR)

    # DIE OUTLINE
    left, top = to_pixel(die[0], die[3])
    right, bottom = to_pixel(die[2], die[1])
    for px in range(left, right + 1):
        put(px, top, (200, 200, 200))
        put(px, bottom, (200, 200, 200))
    for py in range(top, bottom + 1):
        put(left, py, (200, 200, 200))
        put(right, py, (200, 200, 200))

    # PINS
    # Each pin is a short mark outside the die edge that it lies on.
    for name, x, y in pins:
        colour = next((colour for prefix, colour in PIN_COLOURS if name.startswith(prefix)), OTHER_PIN)
        px, py = to_pixel(x, y)
        distances = [x - die[0], die[2] - x, die[3] - y, y - die[1]]
        side = distances.index(min(distances))
        for step in range(1, PIN_LENGTH + 1):
            if side == 0:
                put(left - step, py, colour)
            elif side == 1:
                put(right + step, py, colour)
            elif side == 2:
                put(px, top - step, colour)
            else:
                put(px, bottom + step, colour)

    write_png(out_path, width, height, pixels)
    print(f"PICTURE {out_path}: {width} x {height} pixels, {len(macros)} macros, {len(spares)} spare clusters, "
          f"{len(used_places)} used spares, {len(pins)} pins")


if __name__ == "__main__":
    main()
