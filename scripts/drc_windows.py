#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py
# Die windows that sampled DRC runs covered
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import klayout.db as db

# The die is cut into 21 x 17 equal windows, which is 357 for this die, and
# each window's clip holds the shapes that touch it. Long wires run out of
# the clip along one axis, so each axis takes the median centre of the layers
# that stay within about one window on it. Only V2 to M9 count, because the
# cells' own layers reach into a window over a macro from its neighbour.
COLUMNS = 21
ROWS = 17
FIRST_LAYER = 25
LAST_LAYER = 90

if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py RUN_FOLDER...")

covered = {}
for run in sys.argv[1:]:
    clips = sorted(Path(run, "drc").glob("window*.gds"))
    if not clips:
        print(f"FAIL: no window clips in {run}/drc")
        sys.exit(1)
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        die = top.dbbox()
        xs = []
        ys = []
        for index in layout.layer_indexes():
            if not FIRST_LAYER <= layout.get_info(index).layer <= LAST_LAYER:
                continue
            box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.empty():
                continue
            if box.width() <= 1.5 * die.width() / COLUMNS:
                xs.append(box.center().x)
            if box.height() <= 1.5 * die.height() / ROWS:
                ys.append(box.center().y)
        if not xs or not ys:
            print(f"FAIL: {clip} holds no layer within one window")
            sys.exit(1)
        column = int(sorted(xs)[len(xs) // 2] / (die.width() / COLUMNS))
        row = int(sorted(ys)[len(ys) // 2] / (die.height() / ROWS))
        windows.add((column, row))
    covered[run] = windows
    print(f"{run}: {len(clips)} clips, {len(windows)} windows")

union = set().union(*covered.values())
print(f"union: {len(union)} of {COLUMNS * ROWS} windows")
print("\nrows from north to south, columns from west to east; the number is the first run that covered it")
names = list(covered)
for row in reversed(range(ROWS)):
    line = ""
    for column in range(COLUMNS):
        first = next((str(number) for number, run in enumerate(names) if (column, row) in covered[run]), ".")
        line += first
    print(f"{row:3d} {line}")
