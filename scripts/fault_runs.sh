#!/bin/bash
# ----------------------------------------------------------------------------
# fault_runs.sh
# Bench runs that must fail on one-line faults of the RTL
# ----------------------------------------------------------------------------

# Usage: fault_runs.sh WORK PATCH_FOLDER SIMULATOR...
# Each patch in PATCH_FOLDER is a fault in the RTL. Its header names the
# runs that must show it, one line each, before the first "---":
#   run: top PLUSARGS   the top-level bench tb/bench.f with these plusargs;
#                       the run must end with BENCH FAIL
#   run: ports BENCH    the bench tests/ports/BENCH.f, top BENCH_tb, on the
#                       RTL of the design description; it must end with
#                       UNIT FAIL
#   run: unit BENCH     the unit bench tests/unit/BENCH.f, top BENCH_tb; it
#                       must end with UNIT FAIL
# A failed top or ports run must also hold a MISMATCH line: a record at the
# ports of lka_top that differs from the expected one. Each named run must
# pass on a copy of the RTL as it is, so that it is the fault, and not the
# run, that fails it. A run that does not reach the bench's verdict (a
# compile error, a crash) is neither a pass nor a catch.
set -u
work=$1
folder=$(cd "$2" && pwd) || { echo "FAIL no folder $2"; exit 1; }
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The RTL as the design description lists it; the top-level bench adds the
# models of the kit cells that the RTL instantiates beyond its own list
design_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
top_rtl="$design_rtl sim/TIEHIx1_ASAP7_75t_R.sv sim/TIELOx1_ASAP7_75t_R.sv"

# runs_of PATCH...: the run lines of the patches' headers, without "run:"
runs_of() {
    awk 'FNR == 1 { head = 1 } /^---/ { head = 0 } head && sub(/^run: */, "")' "$@"
}

# run_bench DIR LOG SPEC: runs the bench that SPEC names in DIR
run_bench() {
    local dir=$1 log=$2
    local kind rest bench
    read -r kind rest <<< "$3"
    bench=${rest%% *}
    case $kind in
        top)
            # shellcheck disable=SC2086
            (cd "$dir" && "${simulate[@]}" --timescale 1ns/1ps $top_rtl -f tb/bench.f --top lka_tb $rest) \
                > "$log" 2>&1 ;;
        ports)
            # shellcheck disable=SC2086
            (cd "$dir" && "${simulate[@]}" $design_rtl -f "tests/ports/$bench.f" --top "${bench}_tb") \
                > "$log" 2>&1 ;;
        unit)
            (cd "$dir" && "${simulate[@]}" -f "tests/unit/$bench.f" --top "${bench}_tb") > "$log" 2>&1 ;;
        *)
            echo "unknown kind of run: $3" > "$log" ;;
    esac
}

# verdict SPEC LOG: prints pass, fail or none (no verdict reached)
verdict() {
    local word=UNIT
    [ "${1%% *}" = top ] && word=BENCH
    if grep -q "^$word PASS" "$2"; then
        echo pass
    elif grep -q "^$word FAIL" "$2"; then
        echo fail
    else
        echo none
    fi
}

simulate=("$@")
status=0
rm -rf "$work" && mkdir -p "$work"

patches=$(ls "$folder"/*.patch 2>/dev/null)
if [ -z "$patches" ]; then
    echo "FAIL no patch in $folder"
    exit 1
fi

# Every run that some patch names, once on the RTL as it is
mkdir -p "$work/as_is"
cp -r rtl sim model tb tests design.json "$work/as_is/"
# shellcheck disable=SC2086
mapfile -t all_runs < <(runs_of $patches | sort -u)
if [ ${#all_runs[@]} -eq 0 ]; then
    echo "FAIL no patch in $folder names a run"
    exit 1
fi
n=0
for spec in "${all_runs[@]}"; do
    n=$((n + 1))
    log=$work/as_is/run$n.log
    run_bench "$work/as_is" "$log" "$spec"
    result=$(verdict "$spec" "$log")
    if [ "$result" = pass ]; then
        echo "as is ($spec): pass"
    else
        echo "FAIL as is ($spec): $result, not a pass ($log)"
        status=1
    fi
done

for patch in $patches; do
    name=$(basename "$patch" .patch)
    copy=$work/$name
    mkdir -p "$copy"
    cp -r rtl sim model tb tests design.json "$copy/"
    if ! (cd "$copy" && patch -s -p1 < "$patch"); then
        echo "FAIL $name: the patch does not apply"
        status=1
        continue
    fi
    mapfile -t runs < <(runs_of "$patch")
    if [ ${#runs[@]} -eq 0 ]; then
        echo "FAIL $name: the patch names no run"
        status=1
        continue
    fi
    n=0
    for spec in "${runs[@]}"; do
        n=$((n + 1))
        log=$copy/run$n.log
        run_bench "$copy" "$log" "$spec"
        result=$(verdict "$spec" "$log")
        if [ "$result" = none ]; then
            echo "FAIL $name ($spec): the run reached no verdict ($log)"
            status=1
        elif [ "$result" = pass ]; then
            echo "FAIL $name ($spec): the run passes with the fault ($log)"
            status=1
        elif [ "${spec%% *}" != unit ]; then
            if grep -q 'MISMATCH' "$log"; then
                echo "$name ($spec): fails with records at the ports that differ, $(grep -E '^(BENCH|UNIT) FAIL' "$log")"
            else
                echo "FAIL $name ($spec): fails, but no record at the ports differs ($log)"
                status=1
            fi
        else
            echo "$name ($spec): fails, $(grep '^UNIT FAIL' "$log")"
        fi
    done
done

if [ $status -eq 0 ]; then
    echo "PASS every fault fails each run that names it, and each run passes as is"
fi
exit $status
