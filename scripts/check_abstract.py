#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py
# Keep-out, supply pins and signal pins of an abstract LEF
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    sys.exit("usage: check_abstract.py ABSTRACT.lef DEF|SIGNAL_PIN_COUNT")
lef_path, signals = sys.argv[1:]

plan = (ROOT / "flow" / "floorplan_plan.tcl").read_text()
match = re.search(r"^set keepout_size\s+([0-9.]+)", plan, re.M)
if not match:
    fail("no keepout_size in flow/floorplan_plan.tcl")
keepout_size = float(match.group(1))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Statements end at ';', except the block openings and ends, which stand on
# a line of their own
try:
    text = Path(lef_path).read_text()
except OSError as error:
    fail(f"cannot read {lef_path}: {error.strerror}")
statements = []
for number, line in enumerate(text.splitlines(), 1):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    if words[0] in ("MACRO", "UNITS", "PIN", "PORT", "OBS", "END") and ";" not in words:
        statements.append((number, words))
        continue
    if words[-1] != ";" and not line.rstrip().endswith(";"):
        fail(f"{lef_path}:{number}: statement does not end on its line: {line.strip()}")
    statements.append((number, " ".join(words).rstrip(";").split()))

size = None
pins = {}
obstructions = {}
block = []
pin = None
layer = None
for number, words in statements:
    keyword = words[0]
    where = block[-1] if block else None
    if words == ["END", "LIBRARY"] and not block:
        continue
    if keyword == "END":
        if not block:
            fail(f"{lef_path}:{number}: END outside a block")
        block.pop()
        layer = None
        continue
    if where is None:
        if keyword == "MACRO":
            block.append("MACRO")
        elif keyword == "UNITS":
            block.append("UNITS")
        elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            fail(f"{lef_path}:{number}: unparsed statement {keyword}")
    elif where == "UNITS":
        if keyword != "DATABASE":
            fail(f"{lef_path}:{number}: unparsed statement {keyword}")
    elif where == "MACRO":
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": {}})
            block.append("PIN")
        elif keyword == "OBS":
            block.append("OBS")
        elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            fail(f"{lef_path}:{number}: unparsed statement {keyword}")
    elif where == "PIN":
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            block.append("PORT")
        elif keyword not in ("SHAPE",) and not keyword.startswith("ANTENNA"):
            fail(f"{lef_path}:{number}: unparsed statement {keyword}")
    elif where in ("PORT", "OBS"):
        shapes = pin["rects"] if where == "PORT" else obstructions
        if keyword == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif keyword == "RECT" and layer:
            try:
                shapes[layer].append(tuple(float(value) for value in words[1:5]))
            except ValueError:
                fail(f"{lef_path}:{number}: unparsed rectangle {' '.join(words)}")
        else:
            fail(f"{lef_path}:{number}: unparsed statement {keyword}")

if block:
    fail(f"{lef_path}: {block[-1]} is not closed")
if size is None:
    fail(f"{lef_path}: no MACRO with a SIZE")

# The keep-out lies at the south-east corner of the outline
width, height = size
keepout = (width - keepout_size, 0.0, width, keepout_size)


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def show(rect):
    return " ".join(f"{value:g}" for value in rect)

# ----------------------------------------------------------------------------
# Signal pins of the layout
# ----------------------------------------------------------------------------

if signals.isdigit():
    expected = int(signals)
    origin = "the count given"
else:
    origin = signals
    try:
        def_text = Path(signals).read_text()
    except OSError as error:
        fail(f"cannot read {signals}: {error.strerror}")
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", def_text, re.M | re.S)
    if not section:
        fail(f"{signals}: no PINS section")
    expected = 0
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        if not re.search(r"\+ USE (POWER|GROUND)\b", entry):
            expected += 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

print(f"outline {width:g} x {height:g} um, keep-out {show(keepout)}")
for layer, rects in obstructions.items():
    print(f"OBS {layer:<6} " + " | ".join(show(rect) for rect in rects))
for name in SUPPLIES:
    if name in pins:
        print(f"PIN {name:<6} M9 " + " | ".join(show(rect) for rect in pins[name]["rects"].get("M9", [])))

misses = []
if not obstructions:
    misses.append("the abstract has no obstruction")
for layer, rects in obstructions.items():
    for rect in rects:
        if overlaps(rect, keepout):
            misses.append(f"obstruction {show(rect)} on {layer} overlaps the keep-out")
for name, pin in pins.items():
    for layer, rects in pin["rects"].items():
        for rect in rects:
            if overlaps(rect, keepout):
                misses.append(f"pin {name} {show(rect)} on {layer} lies in the keep-out")
for name, use in SUPPLIES.items():
    if name not in pins:
        misses.append(f"no {name} pin")
        continue
    if pins[name]["use"] != use or pins[name]["direction"] != "INOUT":
        misses.append(f"{name} is USE {pins[name]['use']}, DIRECTION {pins[name]['direction']}, not USE {use}, DIRECTION INOUT")
    if not pins[name]["rects"].get("M9"):
        misses.append(f"{name} has no port on M9")
signal_pins = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
if signal_pins != expected:
    misses.append(f"{signal_pins} signal pins, against {expected} in {origin}")

obstruction_count = sum(len(rects) for rects in obstructions.values())
print(f"FIGURE obstructed_layers {len(obstructions)}")
print(f"FIGURE obstruction_rectangles {obstruction_count}")
for name in SUPPLIES:
    print(f"FIGURE {name.lower()}_m9_rectangles {len(pins.get(name, {'rects': {}})['rects'].get('M9', []))}")
print(f"FIGURE signal_pins {signal_pins}")

if misses:
    for text in misses:
        print(f"FAIL: {text}")
    sys.exit(1)
print(f"PASS: {obstruction_count} obstructions on {len(obstructions)} layers and every pin leave the keep-out free, "
      f"VDD and VSS have M9 ports, {signal_pins} signal pins as in {origin}")
