#!/bin/bash
# ----------------------------------------------------------------------------
# random_start.sh
# Verdict of the bench runs from a random power-up state
# ----------------------------------------------------------------------------

# Usage: random_start.sh FAILED_ASSERTS LOG...
# Each LOG holds one bench run and ends with "exit N", the simulator's exit
# code. A run passes with exit 0 and BENCH PASS. FAILED_ASSERTS LOG lists the
# file and line of each assertion and case check that failed in a run.
set -u
failed_asserts=$1
shift

runs=0
misses=0
places_all=""

for log in "$@"; do
    run=$(basename "$log" .log)
    runs=$((runs + 1))
    code=$(sed -n 's/^exit \([0-9]*\)$/\1/p' "$log" | tail -1)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ -z "$code" ] || [ -z "$verdict" ]; then
        tail -5 "$log"
        echo "$run: the bench did not run to its end ($log)"
        exit 1
    fi

    places=$("$failed_asserts" "$log")
    if [ "$code" = 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        echo "$run: pass"
    else
        echo "$run: $verdict, exit $code${places:+, failed at $(echo $places)}"
        misses=$((misses + 1))
        places_all="$places_all $places"
    fi
done

# Each failed check with the number of runs that it failed
for place in $(echo $places_all | tr ' ' '\n' | sort -u); do
    echo "MISS $place failed in $(echo $places_all | tr ' ' '\n' | grep -cxF "$place") of $runs runs"
done

if [ $misses -eq 0 ]; then
    echo "PASS $runs runs from a random power-up state, no check failed"
else
    echo "FAIL $misses of $runs runs from a random power-up state"
    exit 1
fi
