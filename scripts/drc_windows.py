"""Count the die's windows that the sign-off DRC runs have checked, from the window layouts they leave.

Each DRC run of the sign-off command checks a random draw of the die's windows, a fifth of them, and
leaves one clipped layout per window (drc/window*.gds in its output folder). A window is found from
the shapes of its clip: each layer whose bounding box is smaller than 15 um a side (wider layers are
straps, rails or macro pins that cross the window whole) votes for the grid window that holds its
centre, and the window with most votes is the clip's. The script prints how many windows each run checked, how many distinct windows all runs
checked together, and fails when two clips of one run fall into the same window, when a clip has no
shape to place it, or when a folder holds no window.

    $PYTHON_EXE scripts/drc_windows.py --die 192.888 289.440 --grid 20 29 FOLDER...

With --changed BASE.def ECO.def, it also finds the windows that hold wiring the ECO changed (every point of each
net whose routing differs between the two DEFs, in the ECO DEF), and prints how many of them the runs checked and
which they left out.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
# A patch's rectangle is relative to the point before it.
RECT = re.compile(r"RECT\s*\([^)]*\)")


def window_of(path, die, grid):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = {}
    for index in layout.layer_indexes():
        layer_box = top.dbbox_per_layer(index)
        if layer_box.empty() or layer_box.width() >= 15.0 or layer_box.height() >= 15.0:
            continue
        column = int(layer_box.center().x / (die[0] / grid[0]))
        row = int(layer_box.center().y / (die[1] / grid[1]))
        window = (min(max(column, 0), grid[0] - 1), min(max(row, 0), grid[1] - 1))
        votes[window] = votes.get(window, 0) + 1
    if not votes:
        return None
    return max(votes, key=votes.get)


def net_wiring(path):
    """Each regular net's routing statements, and the DEF's units per micrometre."""
    nets = {}
    units = None
    name = None
    inside = False
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = []
            elif name and (text.startswith("+ ROUTED") or text.startswith("NEW")):
                nets[name].append(text.rstrip(" ;"))
            if text.endswith(";"):
                name = None
    if units is None:
        raise SystemExit(f"FAIL {path}: no UNITS DISTANCE MICRONS")
    return nets, units


def changed_windows(base_path, eco_path, die, grid):
    base, _ = net_wiring(base_path)
    eco, units = net_wiring(eco_path)
    changed = [name for name, wiring in eco.items() if sorted(wiring) != sorted(base.get(name, []))]
    windows = set()
    for name in changed:
        for statement in eco[name]:
            x = y = None
            for match in POINT.finditer(RECT.sub("", statement)):
                x = x if match.group(1) == "*" else int(match.group(1)) / units
                y = y if match.group(2) == "*" else int(match.group(2)) / units
                column = min(max(int(x / (die[0] / grid[0])), 0), grid[0] - 1)
                row = min(max(int(y / (die[1] / grid[1])), 0), grid[1] - 1)
                windows.add((column, row))
    return len(changed), windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--changed", nargs=2, metavar=("BASE_DEF", "ECO_DEF"))
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    total = arguments.grid[0] * arguments.grid[1]
    checked = set()
    faults = 0
    for folder in arguments.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            print(f"FAIL {folder}: no window layouts")
            faults += 1
            continue
        windows = set()
        for clip in clips:
            window = window_of(clip, arguments.die, arguments.grid)
            if window is None:
                print(f"FAIL {clip}: no shape places it")
                faults += 1
            elif window in windows:
                print(f"FAIL {clip}: window {window} twice in one run")
                faults += 1
            else:
                windows.add(window)
        print(f"RUN {folder}: {len(windows)} of {total} windows")
        checked |= windows
    share = 100.0 * len(checked) / total
    print(f"WINDOWS {len(checked)} of {total} checked at least once ({share:.1f}%) by {len(arguments.folders)} runs")
    if arguments.changed:
        nets, windows = changed_windows(*arguments.changed, arguments.die, arguments.grid)
        if not windows:
            print("FAIL no window holds changed wiring")
            faults += 1
        left = sorted(windows - checked)
        print(f"ECO {nets} nets with changed wiring in {len(windows)} windows; {len(windows & checked)} of them checked, "
              f"left out: {' '.join(f'({column},{row})' for column, row in left) or 'none'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
