#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_activity.py
# Switching activity of the bench's power runs on a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from cell_models import MACRO_MODELS, OWN_CELLS, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["model/lka_model_pkg.sv", "tb/lka_tb_pkg.sv", "tb/lka_tb.sv", "tests/power/activity_dump.sv"]
THREADS = 4

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("work", help="build folder, which also takes RUN.saif of each run")
parser.add_argument("builder", nargs=argparse.REMAINDER, help="build command that takes Verilator's options")
args = parser.parse_args()
if not args.builder:
    sys.exit("usage: power_activity.py NETLIST WORK BUILDER...")
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Built again only when the command changes or a source is newer
sources = [Path(args.netlist), work / "cells.v"]
sources += [ROOT / "sim" / f"{model}.sv" for model in OWN_CELLS + MACRO_MODELS]
sources += [ROOT / path for path in BENCH]
build = args.builder + ["--binary", "--timing", "-j", str(THREADS), "--threads", "1",
                        "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                        "--trace-saif", "--trace-underscore",
                        "--top-module", "lka_tb", "--Mdir", str(work / "obj"), "-o", "bench"]
build += [str(path) for path in sources]
binary = work / "obj/bench"
command_file = work / "build.cmd"

if not (work / "cells.v").exists():
    write_cell_models(work / "cells.v")
inputs = sources + [ROOT / "scripts/cell_models.py"]
if (not binary.exists() or not command_file.exists() or command_file.read_text() != " ".join(build)
        or max(path.stat().st_mtime for path in inputs) > binary.stat().st_mtime):
    write_cell_models(work / "cells.v")
    start = time.time()
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode:
            sys.exit(f"the bench did not build on {args.netlist}, see {work / 'build.log'}")
    command_file.write_text(" ".join(build))
    print(f"built the bench on {args.netlist} in {time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Runs and their windows
# ----------------------------------------------------------------------------

# Every window opens once reset has completed. The loaded runs close theirs
# at their last block record at load, which leaves out the drain and, in the
# workload, the frames held on the output after the throughput measurement:
# 32 streams of 6 x 4 blocks at full load, 16 frames of 4 x 3 at quarter load.
LAST_BLOCK = {"idle": None, "quarter": 16 * 12, "workload": 32 * 6 * 4}
NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def simulate(run, activity, after_blocks):
    """Runs the bench and returns the time in ps at which the file starts."""
    activity.unlink(missing_ok=True)
    command = [str(binary), f"+test={run}", f"+activity={activity}", f"+activity_after_blocks={after_blocks}",
               "+verilator+rand+reset+2", "+verilator+seed+1"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    activity.with_suffix(".log").write_text(result.stdout + result.stderr)

    # The bench's own last line, ahead of the simulator's closing report
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or not lines[-1].startswith("BENCH PASS") or result.returncode:
        sys.exit(f"run {run} failed on the netlist, see {activity.with_suffix('.log')}")
    start = re.search(r"^ACTIVITY START ([\d.]+) ns$", result.stdout, re.M)
    if not start or not activity.exists():
        sys.exit(f"run {run} wrote no activity after {after_blocks} block records")
    return round(float(start.group(1)) * 1000)


def window(opened, closed, begin, end, out):
    """Writes the activity from the start of one file to that of another, or
    to the end of the run.

    Toggle counts subtract. The writer counts its duration and the high and
    low times from the run's start, so the window takes the whole run's
    share of high time."""
    with open(opened) as first, open(closed or opened) as second, open(out, "w") as result:
        for line, other in zip(first, second):
            if line.startswith("(DURATION"):
                total = int(line.split()[1].rstrip(")"))
                end = end or total
                result.write(f"(DURATION {end - begin})\n")
                continue
            match = NET.match(line.rstrip("\n"))
            if not match:
                result.write(line)
                continue
            lead, name, _, high, _, _, _, toggles = match.groups()
            later = NET.match(other.rstrip("\n"))
            if later.group(2) != name:
                sys.exit(f"the activity files of one run differ at {name}")
            # The bench's own signals differ between the two runs, so their
            # counts may not subtract
            toggles = max(0, int(toggles) - (int(later.group(8)) if closed else 0))
            high = round(int(high) * (end - begin) / total)
            result.write(f"{lead}{name} (T0 {end - begin - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")


runs_started = time.time()

# The runs are single-threaded and go side by side on the build's threads,
# the longest first
tasks = {}
with ThreadPoolExecutor(max_workers=THREADS) as pool:
    for run, last_block in reversed(LAST_BLOCK.items()):
        tasks[run, "from_reset"] = pool.submit(simulate, run, work / f"{run}.from_reset.saif", 0)
        if last_block is not None:
            tasks[run, "from_last_block"] = pool.submit(simulate, run, work / f"{run}.from_last_block.saif", last_block)
    starts = {key: task.result() for key, task in tasks.items()}

for run, last_block in LAST_BLOCK.items():
    begin = starts[run, "from_reset"]
    end = starts.get((run, "from_last_block"))
    closed = None if end is None else work / f"{run}.from_last_block.saif"
    window(work / f"{run}.from_reset.saif", closed, begin, end, work / f"{run}.saif")
    closing = "the end of the run" if end is None else f"{end / 1e3:.1f} ns"
    print(f"run {run}: passed, window from {begin / 1e3:.1f} ns to {closing}")
print(f"runs took {time.time() - runs_started:.0f} s on {THREADS} threads")
