#!/bin/bash
# ----------------------------------------------------------------------------
# drc_seed_scan.sh
# The windows that each seed of the sign-off DRC draw picks, without the deck
# ----------------------------------------------------------------------------
#
# Usage: drc_seed_scan.sh OUT JOBS GDS SEED...
#
# The DRC check writes the clips of its drawn windows before the deck runs on
# any of them. For each seed this starts the check alone, waits until the
# deck has started on the first clip, stops the run there and keeps the
# windows of its clips in OUT/seed_SEED.csv (column, row), matched against
# the final GDS by drc_windows.py. The stopped run judges nothing: its clips
# are deleted once mapped, and only a full run of a seed (make drc-draws)
# counts as judged. JOBS seeds run side by side, one thread
# each. A seed whose clips do not appear within 15 minutes fails the scan.

set -u
if [ $# -lt 4 ]; then
    echo "usage: drc_seed_scan.sh OUT JOBS GDS SEED..." >&2
    exit 2
fi
out=$1
jobs=$2
gds=$3
shift 3
python=${PYTHON_KLAYOUT:-${PYTHON_EXE:-python3}}
mkdir -p "$out"

scan_one() {
    seed=$1
    run=$out/run_$seed
    rm -rf "$run" "$out/seed_$seed.csv"
    setsid signoff run signoff/lka.toml --only drc --seed "$seed" -j 1 --out "$run" \
        > "$out/run_$seed.log" 2>&1 &
    pid=$!
    waited=0
    # The first deck job's command file appears once every clip is written
    while ! ls "$run"/drc/window*.log.cmd > /dev/null 2>&1; do
        if ! kill -0 $pid 2> /dev/null; then
            echo "seed $seed: FAIL, the run ended before the deck started"
            return 1
        fi
        if [ $waited -ge 900 ]; then
            kill -- -$pid 2> /dev/null
            echo "seed $seed: FAIL, no deck job after 15 minutes"
            return 1
        fi
        sleep 5
        waited=$((waited + 5))
    done
    kill -- -$pid 2> /dev/null
    wait $pid 2> /dev/null
    if ! "$python" scripts/drc_windows.py --csv "$out/seed_$seed.csv" "$gds" "$run" > "$out/seed_$seed.map"; then
        echo "seed $seed: FAIL, windows not mapped"
        return 1
    fi
    rm -rf "$run"
    echo "seed $seed: $(head -1 "$out/seed_$seed.map")"
}

status=0
running=0
for seed in "$@"; do
    scan_one "$seed" > "$out/seed_$seed.status" 2>&1 &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait
for seed in "$@"; do
    cat "$out/seed_$seed.status"
    grep -q FAIL "$out/seed_$seed.status" && status=1
    [ -s "$out/seed_$seed.csv" ] || status=1
done
exit $status
