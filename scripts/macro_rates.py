#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_rates.py
# SRAM enable rates and their power for IR analysis
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Power of each macro kind at one access per core cycle, for IR analysis
SPECIFIED_MW = {
    "fakeram_256x64":     3.0,
    "fakeram7_64x28":     3.0,
    "fakeram_256x128":    5.0,
    "fakeregfile_128x64": 2.0,
}

# The workload's window closes at its last block record at load (32 streams
# of 6 x 4 blocks), as in the power activity of the full-load run
LAST_BLOCK = 32 * 6 * 4

parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration whose [power] macro_mw is checked")
parser.add_argument("work", help="build folder")
parser.add_argument("simulator", nargs=argparse.REMAINDER, help="simulator command")
args = parser.parse_args()
if not args.simulator:
    sys.exit("usage: macro_rates.py CONFIG WORK SIMULATOR...")

misses = []

# ----------------------------------------------------------------------------
# Workload run with a counter on every macro port
# ----------------------------------------------------------------------------

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
rtl = json.loads((ROOT / "design.json").read_text())["files"]
command = args.simulator + rtl + ["-f", "tests/power/macro_access.f", "--top", "lka_tb",
                                  "+test=workload", f"+last_block={LAST_BLOCK}"]
result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
log = work / "workload.log"
log.write_text(result.stdout + result.stderr)
if result.returncode or not re.search(r"^BENCH PASS", result.stdout, re.M):
    print(f"FAIL: the workload run did not pass, see {log}")
    sys.exit(1)

window = re.search(r"^WINDOW (\d+) core cycles, (\d+) block records$", result.stdout, re.M)
if not window:
    print(f"FAIL: the counting window did not close, see {log}")
    sys.exit(1)
cycles = int(window.group(1))

# Accesses of every port of each instance
accesses = {}
for kind, path, count in re.findall(r"^ACCESSES (\w+) (\S+) (\d+)$", result.stdout, re.M):
    instance = path.removeprefix("lka_tb.dut.").rsplit(".", 1)[0]
    entry = accesses.setdefault(instance, {"kind": kind, "accesses": 0, "ports": 0})
    entry["accesses"] += int(count)
    entry["ports"] += 1

# ----------------------------------------------------------------------------
# Rates and power by kind
# ----------------------------------------------------------------------------

print(f"Workload window: {cycles} core cycles to block record {window.group(2)}")
print(f"\n{'instance':40s} {'kind':20s} {'ports':>5s} {'accesses':>9s} {'per cycle':>10s}")
highest = {}
for instance, entry in sorted(accesses.items()):
    rate = entry["accesses"] / cycles
    highest[entry["kind"]] = max(highest.get(entry["kind"], 0.0), rate)
    print(f"{instance:40s} {entry['kind']:20s} {entry['ports']:5d} {entry['accesses']:9d} {rate:10.4f}")

configured = tomllib.loads(Path(args.config).read_text()).get("power", {}).get("macro_mw", {})
print(f"\n{'kind':20s} {'rate':>8s} {'spec mW':>8s} {'needed':>8s} {'config':>8s}")
for kind, specified in SPECIFIED_MW.items():
    if kind not in highest:
        misses.append(f"no instance of {kind} was counted")
        continue

    # Rounded up to the microwatt, as the configuration gives it
    needed = math.ceil(specified * highest[kind] * 1000) / 1000
    given = configured.get(kind)
    print(f"{kind:20s} {highest[kind]:8.4f} {specified:8.1f} {needed:8.3f} {given if given is not None else '-':>8}")
    print(f"FIGURE {kind}_rate {highest[kind]:.4f}")
    if given is None or given < needed:
        misses.append(f"{kind}: power.macro_mw is {given}, under the {needed:.3f} mW that its rate needs")

for kind in configured:
    if kind not in SPECIFIED_MW:
        misses.append(f"{kind}: power.macro_mw names no macro of the design")

print()
for text in misses:
    print(f"MISS  {text}")
if misses:
    print(f"FAIL: {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
    sys.exit(1)
print("PASS: power.macro_mw covers every macro kind at its highest enable rate")
