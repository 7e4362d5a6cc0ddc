#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_seed_pick.py
# Seeds of the DRC draw that together cover the windows not yet judged
# ----------------------------------------------------------------------------
#
# Usage: drc_seed_pick.py JUDGED_CSV SCAN_FOLDER [LIMIT [DEF LEF_FOLDER]]
#
# JUDGED_CSV lists the windows that full runs of the check judged (written by
# drc_windows.py --csv). SCAN_FOLDER holds seed_SEED.csv for each scanned
# seed (drc_seed_scan.sh). Seeds are taken greedily, each time the one that
# draws the most windows still unjudged, up to LIMIT seeds (default 35), then
# one or two picked seeds are swapped for unpicked ones while that covers
# more; single swaps are also tried from 100 random starts. Given the final
# DEF and the folder of the macros' LEFs, the windows that stay unjudged
# after the picked seeds are listed with what they hold, logic cells (not
# fill, decap or taps) and the share under a macro, and with the number of
# scanned seeds that draw them (0 for one that no scanned seed draws).

import csv
import random
import re
import sys
from pathlib import Path

COLUMNS = 21
ROWS = 17

if len(sys.argv) not in (3, 4, 6):
    sys.exit("usage: drc_seed_pick.py JUDGED_CSV SCAN_FOLDER [LIMIT [DEF LEF_FOLDER]]")
limit = max(0, int(sys.argv[3])) if len(sys.argv) >= 4 else 35


blank = set()


def windows(path):
    """Windows of a CSV of drc_windows.py; those with no shape go to blank"""
    found = set()
    with open(path) as file:
        for row in csv.DictReader(file):
            window = (int(row["column"]), int(row["row"]))
            if row["run"] == "(no shape)":
                blank.add(window)
            else:
                found.add(window)
    return found


judged = windows(sys.argv[1])
draws = {}
for path in sorted(Path(sys.argv[2]).glob("seed_*.csv")):
    draws[int(path.stem.split("_")[1])] = windows(path)
if not draws:
    sys.exit(f"FAIL: no seed_*.csv in {sys.argv[2]}")
for seed, drawn in draws.items():
    if len(drawn) == 0:
        sys.exit(f"FAIL: seed {seed} maps to no window")

everything = {(column, row) for column in range(COLUMNS) for row in range(ROWS)} - blank
drawable = set().union(*draws.values())
print(f"judged by full runs: {len(judged)} of the {len(everything)} windows that hold shapes "
      f"({len(blank)} hold none and are left out)")
print(f"scanned seeds: {len(draws)}, drawing {len(drawable | judged)} windows with those judged")

# How often each window is drawn over the scanned seeds
counts = {window: sum(window in drawn for drawn in draws.values()) for window in everything}

left = everything - judged


def covered(seeds):
    """Windows not yet judged that the seeds draw"""
    return set().union(set(), *(draws[s] for s in seeds)) & left


# Greedy: each time the seed that draws the most windows still unjudged
picked = []
while covered(picked) != left & drawable and len(picked) < limit:
    picked.append(max(sorted(draws), key=lambda s: len(draws[s] & (left - covered(picked)))))
# Then swaps: one or two picked seeds are replaced by as many unpicked ones
# while that covers more (lowest seeds first, so the result depends on the
# scan alone). Only seeds that draw an unjudged window are tried.
useful = [seed for seed in sorted(draws) if draws[seed] & left]


def better(picked, pairs):
    """A swap of one seed, or of two given pairs, that covers more, or None"""
    best = len(covered(picked))
    others = [seed for seed in useful if seed not in picked]
    for place in range(len(picked)):
        for seed in others:
            trial = picked[:place] + [seed] + picked[place + 1:]
            if len(covered(trial)) > best:
                return trial
    if not pairs:
        return None
    for first in range(len(picked)):
        for second in range(first + 1, len(picked)):
            kept = [s for i, s in enumerate(picked) if i not in (first, second)]
            base = covered(kept)
            for i, one in enumerate(others):
                for two in others[i + 1:]:
                    if len(base | ((draws[one] | draws[two]) & left)) > best:
                        return kept + [one, two]
    return None


def climb(picked, pairs):
    """Swaps while one covers more"""
    trial = better(picked, pairs)
    while trial is not None:
        picked = trial
        trial = better(picked, pairs)
    return picked


# Single swaps from 100 random starts too (a fixed generator seed, so the
# pick repeats); the best start wins, the greedy one on a tie, and gets the
# pair swaps last
picked = climb(picked, False)
generator = random.Random(1)
for start in range(100):
    trial = climb(generator.sample(useful, min(len(picked), len(useful))), False)
    if len(covered(trial)) > len(covered(picked)):
        picked = trial
picked = climb(picked, True)
# In the order of a greedy pick among them
ordered = []
while len(ordered) < len(picked):
    ordered.append(max([s for s in picked if s not in ordered],
                       key=lambda s: len(draws[s] & (left - covered(ordered)))))
picked = ordered
done = set()
for seed in picked:
    gain = draws[seed] & left - done
    done |= gain
    print(f"seed {seed}: {len(gain)} new windows, {len(everything) - len(left) + len(done)} covered")
print(f"picked ({len(picked)} of at most {limit}): " + " ".join(str(seed) for seed in picked))
left -= done
never = sorted(everything - judged - drawable, key=lambda w: (-w[1], w[0]))
print(f"never drawn by a scanned seed and not judged: {len(never)}")
print(f"left unjudged after the picked seeds: {len(left)}")


def contents(def_path, lef_folder):
    """Logic cells and macro share of each window, from the DEF"""
    die = None
    scale = 1000
    macros = []
    cells = {}
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / scale, numbers[3] / scale)
        match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        master = match.group(2)
        x = int(match.group(3)) / scale
        y = int(match.group(4)) / scale
        lef = Path(lef_folder, master + ".lef")
        if master.startswith("fake") and lef.exists():
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
            width, height = float(size.group(1)), float(size.group(2))
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            cells[(x, y)] = cells.get((x, y), 0) + 1
    if die is None:
        sys.exit(f"FAIL: no DIEAREA in {def_path}")
    width = die[0] / COLUMNS
    height = die[1] / ROWS
    count = {}
    for (x, y), number in cells.items():
        window = (min(int(x / width), COLUMNS - 1), min(int(y / height), ROWS - 1))
        count[window] = count.get(window, 0) + number
    share = {}
    for column in range(COLUMNS):
        for row in range(ROWS):
            x0, y0 = column * width, row * height
            covered = 0.0
            for a0, b0, a1, b1 in macros:
                dx = min(x0 + width, a1) - max(x0, a0)
                dy = min(y0 + height, b1) - max(y0, b0)
                if dx > 0 and dy > 0:
                    covered += dx * dy
            share[(column, row)] = covered / (width * height)
    return count, share


if len(sys.argv) == 6:
    count, share = contents(sys.argv[4], sys.argv[5])
    print("\nwindows left unjudged after the picked seeds, with their logic cells, the share under a macro"
          "\nand the number of scanned seeds that draw them")
    for window in sorted(left, key=lambda w: (-w[1], w[0])):
        print(f"  column {window[0]:2d}, row {window[1]:2d}: {count.get(window, 0):4d} cells, "
              f"{100 * share[window]:3.0f}% macro, {counts[window]:3d} seeds")
    print(f"\nseeds of {len(draws)} that draw a window, by what the window holds")
    groups = [("no logic cell, half or more under a macro", lambda w: count.get(w, 0) == 0 and share[w] >= 0.5),
              ("no logic cell, less under a macro", lambda w: count.get(w, 0) == 0 and share[w] < 0.5),
              ("1 to 99 logic cells", lambda w: 0 < count.get(w, 0) < 100),
              ("100 logic cells or more", lambda w: count.get(w, 0) >= 100)]
    for name, member in groups:
        numbers = sorted(counts[w] for w in everything if member(w))
        if numbers:
            print(f"  {name}: {len(numbers)} windows, drawn by {numbers[0]} to {numbers[-1]} seeds, "
                  f"median {numbers[len(numbers) // 2]}")
    drawn_cells = sorted(count.get(w, 0) for w in drawable | judged)
    print(f"drawn or judged windows: fewest logic cells {drawn_cells[0]}, median "
          f"{drawn_cells[len(drawn_cells) // 2]}")

print("\ndraws per window over the scanned seeds, rows from north to south (. none, + 10 or more,"
      " - no shape)")
for row in reversed(range(ROWS)):
    line = ""
    for column in range(COLUMNS):
        if (column, row) in blank:
            line += "-"
        else:
            count = counts[(column, row)]
            line += "." if count == 0 else ("+" if count >= 10 else str(count))
    print(f"{row:3d} {line}")
