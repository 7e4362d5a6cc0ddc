#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of a netlist against its stitching
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

from cell_models import MACRO_MODELS, OWN_CELLS, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
WINDOW = 512

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("stitching", help="log of the stitching step, with its 'scan: chain' lines")
parser.add_argument("work", help="build folder")
parser.add_argument("simulator", nargs=argparse.REMAINDER, help="four-state simulator command")
args = parser.parse_args()
if not args.simulator:
    sys.exit("usage: scan_shift.py NETLIST STITCHING WORK SIMULATOR...")
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def fail(text):
    print("FAIL: " + text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

expected = {}
with open(args.stitching) as log:
    for line in log:
        match = re.match(r"scan: chain (\d+) on (\S+), (\d+) flops", line)
        if match:
            expected[int(match.group(1))] = (match.group(2), int(match.group(3)))
if not expected:
    fail("no chain in " + args.stitching)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Every flop starts unknown, so a chain gives a known bit only once the
# pattern has crossed it
write_cell_models(work / "cells.v")
sources = [args.netlist, str(work / "cells.v")]
sources += [str(ROOT / "sim" / f"{model}.sv") for model in OWN_CELLS + MACRO_MODELS]
sources += [str(ROOT / "tests/scan/scan_shift_tb.sv")]
cycles = max(length for _, length in expected.values()) + WINDOW
command = args.simulator + ["--timescale", "1ns/1ps"] + sources + ["--top", "lka_scan_tb", f"+cycles={cycles}"]
result = subprocess.run(command, capture_output=True, text=True)
(work / "run.log").write_text(result.stdout + result.stderr)
if result.returncode:
    fail(f"the simulation stopped with exit code {result.returncode}, see {work / 'run.log'}")

streams = {}
for match in re.finditer(r"^CHAIN (\d+) (IN|OUT) ([01x]+)$", result.stdout, re.M):
    streams[(int(match.group(1)), match.group(2))] = match.group(3)
ticks = dict(re.findall(r"^TICKS (\S+) ([01]+)$", result.stdout, re.M))

# ----------------------------------------------------------------------------
# Lengths and inversion
# ----------------------------------------------------------------------------

# Over the cycles in which a chain's clock ticks, output bit t equals input
# bit t - L, inverted when the chain inverts, once the first L bits have left
# a chain of L flops
def measure(shifted_in, shifted_out, clock_ticks):
    shifted_in = "".join(bit for bit, tick in zip(shifted_in, clock_ticks) if tick == "1")
    shifted_out = "".join(bit for bit, tick in zip(shifted_out, clock_ticks) if tick == "1")
    known = len(shifted_out) - len(shifted_out.lstrip("x"))
    for length in range(1, len(shifted_in) - WINDOW + 1):
        tail_out = shifted_out[length:]
        tail_in = shifted_in[:len(shifted_in) - length]
        if tail_out == tail_in:
            return length, False, known
        if tail_out == tail_in.translate(str.maketrans("01", "10")):
            return length, True, known
    return None, None, known


misses = 0
figures = []
print(f"{'chain':>5} {'clock':<10} {'stitched':>9} {'measured':>9} {'known at':>9} {'inverts':>8} {'expected':>9}  verdict")
for chain in range(8):
    clock, length = expected.get(chain, ("none", 0))
    if (chain, "IN") not in streams or (chain, "OUT") not in streams or clock not in ticks:
        print(f"{chain:>5} {clock:<10} {length:>9} {'-':>9} {'-':>9} {'-':>8} {'-':>9}  MISS, no stream")
        misses += 1
        continue
    measured, inverts, known = measure(streams[(chain, "IN")], streams[(chain, "OUT")], ticks[clock])
    # Each scan flop passes its scan input on through QN, so a chain of an odd
    # number of flops inverts
    inverts_expected = length % 2 == 1
    ok = measured == length and known == length and inverts == inverts_expected
    misses += not ok
    shown = "none" if measured is None else str(measured)
    print(f"{chain:>5} {clock:<10} {length:>9} {shown:>9} {known:>9} {str(inverts).lower():>8} "
          f"{str(inverts_expected).lower():>9}  {'ok' if ok else 'MISS'}")
    figures.append(f"FIGURE scan_chain{chain}_length {shown}")

print("\n".join(figures))
print(f"FIGURE scan_shift_cycles {len(ticks.get('clk_core', ''))}")
print(f"FIGURE scan_chains_passed {8 - misses}")
if misses:
    fail(f"{misses} of 8 chains differ from the stitching")
print("PASS: every chain shifts its pattern with the stitched length and inversion")
