"""Count the die's windows that the sign-off DRC runs have checked, from the window layouts they leave.

Each DRC run of the sign-off command checks a random draw of the die's windows, a fifth of them, and
leaves one clipped layout per window (drc/window*.gds in its output folder). A window is found from
the shapes of its clip: each layer whose bounding box is smaller than 15 um a side (wider layers are
straps, rails or macro pins that cross the window whole) votes for the grid window that holds its
centre, and the window with most votes is the clip's. The script prints how many windows each run checked, how many distinct windows all runs
checked together, and fails when two clips of one run fall into the same window, when a clip has no
shape to place it, or when a folder holds no window.

    $PYTHON_EXE scripts/drc_windows.py --die 192.888 289.440 --grid 20 29 FOLDER...
"""

import argparse
import glob
import os
import sys

import klayout.db as db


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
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
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
