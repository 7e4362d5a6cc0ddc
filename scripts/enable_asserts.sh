#!/bin/bash
# ----------------------------------------------------------------------------
# enable_asserts.sh
# Clock enable assertions against enables with a term taken out
# ----------------------------------------------------------------------------

# Usage: enable_asserts.sh WORK PATCH_FOLDER FAILED_ASSERTS SIMULATOR...
# The bench's workload run must pass on the RTL as it is. Each patch in
# PATCH_FOLDER, applied to a copy, must fail the assertion that its header
# names ("expect: PROPERTY") in the run that it names ("run: +test=NAME",
# else the workload run). FAILED_ASSERTS LOG lists the file and line of each
# failed assertion in a run's log; the property is read from that line of
# the patched copy.
set -u
work=$1
folder=$2
failed_asserts=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The RTL as design.json lists it with the models of the kit cells that it
# instantiates beyond the bench's, and the bench with its models from its
# own source list
rtl="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') sim/TIEHIx1_ASAP7_75t_R.sv sim/TIELOx1_ASAP7_75t_R.sv"

status=0

rm -rf "$work" && mkdir -p "$work"
cp -r rtl sim model tb design.json "$work/"
if (cd "$work" && "$@" --timescale 1ns/1ps $rtl -f tb/bench.f --top lka_tb +test=workload) \
        > "$work/as_is.log" 2>&1 && grep -q '^BENCH PASS' "$work/as_is.log"; then
    echo "as is: the workload run passes"
else
    echo "FAIL as is: the workload run does not pass ($work/as_is.log)"
    status=1
fi

patches=$(ls "$folder"/*.patch 2>/dev/null)
if [ -z "$patches" ]; then
    echo "FAIL no patch in $folder"
    exit 1
fi
for patch in $patches; do
    name=$(basename "$patch" .patch)
    copy=$work/$name
    mkdir -p "$copy"
    cp -r rtl sim model tb design.json "$copy/"
    if ! (cd "$copy" && patch -s -p1 < "$root/$patch"); then
        echo "FAIL $name: the patch does not apply"
        status=1
        continue
    fi
    plusargs=$(sed -n '/^---/q; s/^run: //p' "$patch")
    expect=$(sed -n '/^---/q; s/^expect: //p' "$patch")
    if [ -z "$expect" ]; then
        echo "FAIL $name: the patch names no expected assertion"
        status=1
        continue
    fi
    (cd "$copy" && "$@" --timescale 1ns/1ps $rtl -f tb/bench.f --top lka_tb ${plusargs:-+test=workload}) \
        > "$copy/run.log" 2>&1
    # Every distinct file:line of a failed assertion, and its property
    if ! places=$("$failed_asserts" "$copy/run.log"); then
        echo "FAIL $name: the log of failed assertions could not be read ($copy/run.log)"
        status=1
        continue
    fi
    failed=""
    for place in $places; do
        line=$(sed -n "${place##*:}p" "$copy/${place%:*}")
        property=$(echo "$line" | sed -n 's/.*assert property *( *\([A-Za-z0-9_]*\) *).*/\1/p')
        failed="$failed ${property:-$place}"
    done
    if [ -z "$failed" ]; then
        echo "FAIL $name: no assertion failed ($copy/run.log)"
        status=1
    elif echo " $failed " | grep -q " $expect "; then
        echo "$name (${plusargs:-+test=workload}): $expect failed; all failed:$failed"
    else
        echo "FAIL $name: $expect did not fail; failed:$failed ($copy/run.log)"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS every enable assertion stops the run with its term taken out"
fi
exit $status
