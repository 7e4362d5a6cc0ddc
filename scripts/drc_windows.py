#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py
# Die windows that sampled DRC runs covered
# ----------------------------------------------------------------------------
#
# Usage: drc_windows.py [--csv FILE] GDS RUN...
#
# A RUN is a run folder of the check, or a seed_SEED.csv of drc_seed_scan.sh
# for a draw whose full run was made in an earlier build: its windows are
# then read from the scan's mapping of that seed's clips (the draw repeats
# for a seed on the same GDS), and the map names it as a scan.
#
# The die is cut into 21 x 17 equal windows, which is 357 for this die. The
# check writes each drawn window as a clip (RUN_FOLDER/drc/window*.gds) that
# holds the placed cells whose outline touches the window grown by a halo of
# about 0.6 um, and the wires and vias that touch it; the clip does not say
# which window it is. Each clip is therefore matched against the final GDS:
# for the window that the clip's V2 to M9 shapes point to and its eight
# neighbours, the cell outlines (layer 100) and the shapes on V2, M3, V3 and
# V4 that touch the grown window are counted in the GDS (not M4, where the
# check adds the pins of the macros that have no layout), and the window
# whose counts come nearest the clip's is taken, if they differ by at most 2%
# (an outline that only touches the grown window's edge may count on one
# side and not the other), the extents of the shapes on each via and M3
# layer agree within 0.15 um (so that windows of equal content, such as two
# inside one macro, are told apart by place) and no other window comes as
# near. Failing that among the
# neighbours, every window is tried in the same way.
#
# A window whose grown box holds no shape of the GDS but the die's outline
# and the keep-out's marker (inside the keep-out) has nothing to judge. The
# check still writes a clip for it, with one or two cells from beyond the
# grown box and no wiring. Such a clip is counted as a drawn empty window,
# which one of them is not known, and it is shown as "-" on the map. Any
# other clip that matches no window, or two clips of one run that match the
# same window, fail the script.
#
# With --csv, the windows are also written as run, column, row, and the
# windows with no shape with "(no shape)" for the run.

import csv
import sys
from pathlib import Path

import klayout.db as db

COLUMNS = 21
ROWS = 17
HALO = 0.6
OUTLINE = 100
FINGERPRINT = (OUTLINE, 25, 30, 35, 45)
TOLERANCE = 0.02
SIDE_TOLERANCE = 0.15
POINTER_LAYERS = range(25, 91)
CELL_MARKERS = (88,)
BACKGROUND = (235, 31)
SYMBOLS = "0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ"

args = sys.argv[1:]
csv_path = None
if args[:1] == ["--csv"]:
    csv_path = args[1]
    args = args[2:]
if len(args) < 2:
    sys.exit("usage: drc_windows.py [--csv FILE] GDS RUN...")

full = db.Layout()
full.read(args[0])
full_top = full.top_cell()
die = full_top.dbbox()
width = die.width() / COLUMNS
height = die.height() / ROWS
full_layers = {}
for index in full.layer_indexes():
    info = full.get_info(index)
    if info.datatype == 0 and info.layer in FINGERPRINT:
        full_layers[info.layer] = index
if set(full_layers) != set(FINGERPRINT):
    sys.exit(f"FAIL: {args[0]} lacks layers {sorted(set(FINGERPRINT) - set(full_layers))}")


def grown(column, row):
    return db.DBox(column * width - HALO, row * height - HALO,
                   (column + 1) * width + HALO, (row + 1) * height + HALO)


cache = {}


def expected(column, row):
    """Count and extent of the fingerprint layers' shapes that touch the grown window"""
    if (column, row) not in cache:
        box = grown(column, row).to_itype(full.dbu)
        found = []
        for layer in FINGERPRINT:
            count = 0
            extent = db.Box()
            shapes = db.RecursiveShapeIterator(full, full_top, full_layers[layer], box, False)
            while not shapes.at_end():
                count += 1
                extent += shapes.shape().bbox().transformed(shapes.trans())
                shapes.next()
            found.append((count, extent.to_dtype(full.dbu)))
        cache[(column, row)] = found
    return cache[(column, row)]


def empty(column, row):
    """Whether the grown window holds no shape but the background layers"""
    box = grown(column, row).to_itype(full.dbu)
    for index in full.layer_indexes():
        if full.get_info(index).layer in BACKGROUND:
            continue
        if not db.RecursiveShapeIterator(full, full_top, index, box, False).at_end():
            return False
    return True


def apart(one, other):
    """Largest distance between the sides of two extents, or None if one is empty"""
    if one.empty() or other.empty():
        return 0.0 if one.empty() and other.empty() else None
    return max(abs(one.left - other.left), abs(one.right - other.right),
               abs(one.bottom - other.bottom), abs(one.top - other.top))


def nearest(candidates, clip):
    """The candidate windows nearest the clip's counts, if within the tolerances"""
    distance = {}
    for window in candidates:
        found = expected(*window)
        sides = [apart(extent, clip_extent) for (_, extent), (_, clip_extent) in zip(found[1:], clip[1:])]
        if None in sides or max(sides) > SIDE_TOLERANCE:
            continue
        distance[window] = sum(abs(a[0] - b[0]) for a, b in zip(found, clip))
    if not distance:
        return []
    best = min(distance.values())
    if best > TOLERANCE * max(1, sum(count for count, _ in clip)):
        return []
    return [window for window in distance if distance[window] == best]


def pointer(layout, top):
    """Window that the median centre of the clip's small V2 to M9 extents names"""
    xs = []
    ys = []
    for index in layout.layer_indexes():
        layer = layout.get_info(index).layer
        if layer not in POINTER_LAYERS or layer in CELL_MARKERS:
            continue
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            continue
        if box.width() <= 1.5 * width:
            xs.append(box.center().x)
        if box.height() <= 1.5 * height:
            ys.append(box.center().y)
    # A clip with no wiring of its own: the cell outlines' centre
    if not xs or not ys:
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == OUTLINE:
                box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
                if not box.empty():
                    xs = xs or [box.center().x]
                    ys = ys or [box.center().y]
    if not xs or not ys:
        return None
    column = min(COLUMNS - 1, int(sorted(xs)[len(xs) // 2] / width))
    row = min(ROWS - 1, int(sorted(ys)[len(ys) // 2] / height))
    return column, row


failed = False
covered = {}
empties = {}
empty_windows = {(c, r) for c in range(COLUMNS) for r in range(ROWS) if empty(c, r)}
for run in args[1:]:
    if run.endswith(".csv"):
        if not Path(run).is_file():
            print(f"FAIL: no scan file {run}")
            sys.exit(1)
        with open(run) as file:
            windows = {(int(line["column"]), int(line["row"])) for line in csv.DictReader(file)
                       if line["run"] != "(no shape)"}
        if not windows:
            print(f"FAIL: no window in {run}")
            sys.exit(1)
        name = f"{run} (scan)"
        covered[name] = windows
        empties[name] = 0
        print(f"{name}: {len(windows)} windows")
        continue
    clips = sorted(Path(run, "drc").glob("window*.gds"))
    if not clips:
        print(f"FAIL: no window clips in {run}/drc")
        sys.exit(1)
    windows = {}
    empties[run] = 0
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        found = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0 and info.layer in FINGERPRINT:
                region = db.Region(top.begin_shapes_rec(index))
                found[info.layer] = (region.count(), region.bbox().to_dtype(layout.dbu))
        counts = [found.get(layer, (0, db.DBox())) for layer in FINGERPRINT]
        guess = pointer(layout, top)
        if guess is None:
            candidates = [(c, r) for c in range(COLUMNS) for r in range(ROWS)]
        else:
            candidates = [(guess[0] + dc, guess[1] + dr) for dc in (-1, 0, 1) for dr in (-1, 0, 1)
                          if 0 <= guess[0] + dc < COLUMNS and 0 <= guess[1] + dr < ROWS]
        matches = nearest(candidates, counts)
        if len(matches) != 1 and guess is not None:
            candidates = [(c, r) for c in range(COLUMNS) for r in range(ROWS)]
            matches = nearest(candidates, counts)
        numbers = [count for count, _ in counts]
        if not matches and empty_windows and numbers[0] <= 2 and sum(numbers[1:]) == 0:
            empties[run] += 1
            continue
        if len(matches) != 1:
            print(f"FAIL: {clip} (outlines, V2, M3, V3, V4: {numbers}) matches {len(matches)} windows: {matches}")
            failed = True
            continue
        if matches[0] in windows:
            print(f"FAIL: {clip} and {windows[matches[0]]} both match window {matches[0]}")
            failed = True
            continue
        windows[matches[0]] = clip
    covered[run] = set(windows)
    print(f"{run}: {len(clips)} clips, {len(windows)} windows, {empties[run]} empty windows")
if failed:
    sys.exit(1)

union = set().union(*covered.values())
if csv_path:
    with open(csv_path, "w") as file:
        file.write("run,column,row\n")
        for run, windows in covered.items():
            for column, row in sorted(windows):
                file.write(f"{run},{column},{row}\n")
        for column, row in sorted(empty_windows):
            file.write(f"(no shape),{column},{row}\n")
print(f"union: {len(union)} of the {COLUMNS * ROWS - len(empty_windows)} windows that hold shapes; "
      f"{len(empty_windows)} windows hold none, and {max(empties.values())} of them were drawn in one run at most")
print("\nrows from north to south, columns from west to east; the symbol is the first run that covered it,"
      "\n- a window with no shape")
names = list(covered)
if len(names) > len(SYMBOLS):
    sys.exit(f"FAIL: more than {len(SYMBOLS)} runs for the map")
for number, run in enumerate(names):
    print(f"  {SYMBOLS[number]}: {run}, {len(covered[run] - set().union(*[covered[n] for n in names[:number]]))} new")
for row in reversed(range(ROWS)):
    line = ""
    for column in range(COLUMNS):
        first = next((SYMBOLS[number] for number, run in enumerate(names) if (column, row) in covered[run]), ".")
        line += "-" if (column, row) in empty_windows else first
    print(f"{row:3d} {line}")
