#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# SLVT share of standard cells in a netlist
# ----------------------------------------------------------------------------

import re
import sys
from collections import Counter

LIMIT_PCT = 25.0

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}

if len(sys.argv) != 2:
    sys.exit("usage: slvt_share.py NETLIST.v")

# Instances by master
masters = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = CELL.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1

# Flavour of each standard cell
flavours = Counter()
other = Counter()
for master, count in masters.items():
    flavour = FLAVOUR.search(master)
    if PHYSICAL.match(master):
        other["physical"] += count
    elif flavour:
        flavours[flavour.group(1)] += count
    else:
        other["macro"] += count

cells = sum(flavours.values())
if cells == 0:
    print("FAIL: no standard cell found in " + sys.argv[1])
    sys.exit(1)

share = 100.0 * flavours["SL"] / cells
print(f"{'flavour':<10}{'cells':>10}{'share':>10}")
for flavour in ("R", "L", "SL"):
    print(f"{flavour:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / cells:>9.1f}%")
print(f"left out: {other['macro']} macros, {other['physical']} fill, tap and decap cells")

print(f"FIGURE standard_cells {cells}")
print(f"FIGURE slvt_cells {flavours['SL']}")
print(f"FIGURE slvt_share_pct {share:.2f}")

if share <= LIMIT_PCT:
    print(f"PASS: SLVT share {share:.2f}% is within {LIMIT_PCT:.0f}%")
else:
    print(f"FAIL: SLVT share {share:.2f}% is over {LIMIT_PCT:.0f}%")
    sys.exit(1)
