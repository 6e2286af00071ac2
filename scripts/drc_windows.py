#!/usr/bin/env python3
"""Lists which DRC windows of a die one or more sign-off runs checked, from the window GDS files that each
run leaves in its drc/ folder, and which windows none of them checked.

The command cuts the die into a grid of windows about 10 um on a side (ceil(width / 10) columns by
ceil(height / 10) rows) and writes each window it checks as windowN.gds, clipped to the window and a small
halo on most layers. A window is placed by the centre of the union of those layers' bounding boxes that
are smaller than 1.5 windows each way. Long wires and straps are kept whole, so a window can be placed on
its neighbour; two files placed on one window are reported, and that window is counted once. Run with the klayout Python module:

    $PYTHON_EXE scripts/drc_windows.py --width 84.942 --height 76.95 build/signoff/vagu_lane/drc ...
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    union = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 1.5 * pitch_x and box.height() < 1.5 * pitch_y:
            union = box if union is None else union + box
    if union is None:
        raise SystemExit("%s: no clipped layer to place the window by" % path)
    return int(union.center().x // pitch_x), int(union.center().y // pitch_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    columns = math.ceil(arguments.width / 10.0)
    rows = math.ceil(arguments.height / 10.0)
    pitch_x = arguments.width / columns
    pitch_y = arguments.height / rows
    checked = set()
    for folder in arguments.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            raise SystemExit("%s holds no window GDS" % folder)
        windows = {window_of(path, pitch_x, pitch_y) for path in paths}
        if len(windows) != len(paths):
            # Two files placed on one window: one of them lies elsewhere, and only one window is counted.
            print("%s: %d window files gave only %d distinct windows; the others are not counted" % (
                folder, len(paths), len(windows)))
        new = windows - checked
        checked |= windows
        print("%s: %d windows, %d not in the folders before it" % (folder, len(windows), len(new)))
    every = {(column, row) for column in range(columns) for row in range(rows)}
    left = sorted(every - checked)
    print("checked %d of %d windows (%d columns by %d rows of %.3f x %.3f um)" % (
        len(checked), len(every), columns, rows, pitch_x, pitch_y))
    print("unchecked: %s" % (" ".join("(%d,%d)" % window for window in left) if left else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
