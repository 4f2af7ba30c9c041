#!/usr/bin/env python3
# ==============================================================================
# drc_window_cover.py : die windows that sign-off's deck runs covered
# ==============================================================================
# Usage: $PYTHON_EXE scripts/drc_window_cover.py --die WIDTH HEIGHT RUN...
# Each RUN is a sign-off output folder whose drc/ holds the window GDS files
# that the deck read. A window is placed by the centre of its device layers
# (active, gate or fin), or of M2 or M3 where it holds no cell.

import argparse
import glob
import math
import sys

import klayout.db as db

WINDOW_UM = 10.0
LAYERS = (11, 7, 2, 20, 21)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer in LAYERS:
        index = layout.find_layer(layer, 0)
        if index is not None and not top.dbbox_per_layer(index).empty():
            centre = top.dbbox_per_layer(index).center()
            return int(centre.x // WINDOW_UM), int(centre.y // WINDOW_UM)
    raise SystemExit(f"FAIL drc_window_cover: {path} holds none of the layers {LAYERS}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    total = math.ceil(args.die[0] / WINDOW_UM) * math.ceil(args.die[1] / WINDOW_UM)
    union = set()
    for run in args.runs:
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files:
            sys.exit(f"FAIL drc_window_cover: no window files in {run}/drc")
        windows = {window_of(path) for path in files}
        if len(windows) != len(files):
            sys.exit(f"FAIL drc_window_cover: {run}: {len(files)} files give {len(windows)} windows")
        union |= windows
        print(f"{run}: {len(windows)} windows, {len(union)} of {total} so far")
    print(f"covered {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
