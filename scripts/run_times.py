#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_times.py
# Wall time of each tool run of a sign-off run, against its time-out
#
#   run_times.py watch OUT_DIR SAMPLES.csv PID
#       samples the process table every 5 s while PID lives and writes, for
#       each process whose command line names OUT_DIR, its check (the first
#       folder under OUT_DIR that the command line names), its longest
#       elapsed time and its command line
#   run_times.py report OUT_DIR SAMPLES.csv CONFIG.toml [TOP]
#       prints the TOP longest runs of each check: the process samples, and
#       the wall time that Verilator writes into each simulation log under
#       OUT_DIR, and for a check that no sample saw, the time from each tool's
#       command file to the end of its log (an upper bound, since it also
#       counts the wait for a free job). A check whose time-out is known (TIMEOUT_S below, before
#       patience) is compared with it times the configuration's patience; every run over half of it, or over
#       half of the 20 minutes where the time-out is not stated, is marked.
#       Exit 1 when such a run exists, when the samples are missing or
#       empty, or when a simulation log has no wall-time line; else PASS.
#
# The sign-off command states one time-out, in the message of a gate-level
# run that ends at it: 20 minutes a run. Its help and logs state no other.
# ----------------------------------------------------------------------------

import csv
import os
import re
import subprocess
import sys
import time
import tomllib

TIMEOUT_S = {"gatesim": 1200.0}
YARDSTICK_S = 1200.0
WALLTIME = re.compile(r"walltime ([0-9.]+) s")


def alive(pid):
    try:
        os.kill(pid, 0)
        return True
    except OSError:
        return False


def watch(out_dir, samples, pid):
    out_dir = os.path.realpath(out_dir)
    seen = {}
    while alive(pid):
        text = subprocess.run(["ps", "-eo", "pid=,etimes=,args="], capture_output=True,
                              text=True, check=True).stdout
        for line in text.splitlines():
            parts = line.split(None, 2)
            if len(parts) < 3 or parts[2].startswith(("ps ", "grep ")) or "run_times.py" in parts[2]:
                continue
            # a tool names the folder on its command line or runs inside it
            if out_dir + "/" in parts[2]:
                rest = parts[2].split(out_dir + "/", 1)[1]
            else:
                try:
                    cwd = os.readlink(f"/proc/{parts[0]}/cwd")
                except OSError:
                    continue
                if not cwd.startswith(out_dir + "/"):
                    continue
                rest = cwd[len(out_dir) + 1:]
            key = parts[0] + " " + parts[2][:200]
            check = rest.split("/", 1)[0]
            elapsed = int(parts[1])
            if key not in seen or elapsed > seen[key][1]:
                seen[key] = (check, elapsed, parts[2][:300])
        with open(samples + ".tmp", "w", newline="") as f:
            w = csv.writer(f)
            w.writerow(["check", "seconds", "command"])
            for check, elapsed, cmd in sorted(seen.values()):
                w.writerow([check, elapsed, cmd])
        os.replace(samples + ".tmp", samples)
        time.sleep(5)


def report(out_dir, samples, patience, top):
    out_dir = os.path.realpath(out_dir)
    failed = False
    runs = {}
    if not os.path.exists(samples):
        print(f"FAIL no samples: {samples}")
        return 1
    with open(samples) as f:
        for row in csv.DictReader(f):
            cmd = row["command"]
            # only the tools themselves: shells and make calls that start them
            # are counted once, by their tool
            if cmd.startswith(("/bin/sh", "sh ", "bash ", "make ", "prlimit ")):
                continue
            runs.setdefault(row["check"], []).append((float(row["seconds"]), "process", cmd))
    if not runs:
        print(f"FAIL no tool process was sampled in {samples}")
        failed = True
    for root, _, files in os.walk(out_dir):
        for name in files:
            if not (name.startswith("run.") or "/bench" in root or "/coverage" in root) \
                    or not name.endswith(".log"):
                continue
            path = os.path.join(root, name)
            with open(path, errors="replace") as f:
                text = f.read()
            if "S i m u l a t i o n" not in text and "Verilator: $finish" not in text:
                continue
            m = WALLTIME.search(text)
            check = os.path.relpath(path, out_dir).split("/", 1)[0]
            if not m:
                print(f"FAIL no wall time in simulation log {path}")
                failed = True
                continue
            runs.setdefault(check, []).append((float(m.group(1)), "verilator",
                                               os.path.relpath(path, out_dir)))
    # Checks that no sample saw: the time from a tool's command file to the
    # end of its log, which also counts any wait for a free job
    for root, _, files in os.walk(out_dir):
        for name in files:
            if not name.endswith(".log.cmd"):
                continue
            check = os.path.relpath(os.path.join(root, name), out_dir).split("/", 1)[0]
            log = os.path.join(root, name[:-4])
            if os.path.exists(log):
                seconds = os.path.getmtime(log) - os.path.getmtime(os.path.join(root, name))
                runs.setdefault(check, []).append((seconds, "log", os.path.relpath(log, out_dir)))

    print(f"{'check':12s} {'wall s':>8s} {'time-out s':>10s} {'share':>6s} {'at x1':>6s}  "
          "source     run")
    over = 0
    for check in sorted(runs):
        limit = TIMEOUT_S.get(check)
        stated = limit is not None
        base = (limit if stated else YARDSTICK_S) * patience
        measured = any(source != "log" for _, source, _ in runs[check])
        shown_runs = sorted((r for r in runs[check] if r[1] != "log"), reverse=True)[:top]
        shown_runs += sorted((r for r in runs[check] if r[1] == "log"), reverse=True)[:1 if measured else top]
        for seconds, source, what in shown_runs:
            share = seconds / base
            mark = ""
            # a log's time is only an upper bound where a measured time exists
            if source == "log" and measured:
                mark = "  (bound)"
            elif share > 0.5:
                mark = "  OVER HALF"
                over += 1
            shown = f"{base:10.0f}" if stated else f"{'(' + format(base, '.0f') + ')':>10s}"
            print(f"{check:12s} {seconds:8.0f} {shown} {share:6.1%} {share * patience:6.1%}  "
                  f"{source:10s} {what[:110]}{mark}")
    print("time-outs in brackets are not stated by the command: 20 minutes times "
          f"patience {patience:g} is the yardstick")
    if over:
        print(f"FAIL {over} run(s) over half of the time-out")
        failed = True
    if not failed:
        print(f"PASS every tool run within half of its time-out at patience {patience:g}")
    return 1 if failed else 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "watch":
        watch(sys.argv[2], sys.argv[3], int(sys.argv[4]))
        return 0
    if len(sys.argv) in (5, 6) and sys.argv[1] == "report":
        top = int(sys.argv[5]) if len(sys.argv) == 6 else 3
        with open(sys.argv[4], "rb") as f:
            patience = float(tomllib.load(f).get("patience", 1))
        return report(sys.argv[2], sys.argv[3], patience, top)
    print(__doc__ or "usage: run_times.py watch|report ...")
    return 2


if __name__ == "__main__":
    sys.exit(main())
