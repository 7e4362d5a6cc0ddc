#!/bin/sh
# ----------------------------------------------------------------------------
# eqcheck_mutant.sh
# Patched copy of the RTL against the RTL itself
# ----------------------------------------------------------------------------

# Words: work folder, patch, flow SDC, threads, RTL files. Exit 0 is a proof
# and exit 1 a difference found. Any other code is no answer or a failed run.
set -eu

# Anything but a verdict ends with exit 5, so that it never reads as one
fail() {
    echo "$1"
    exit 5
}

work=$(realpath -m "$1")
patch_file=$(realpath "$2") || fail "no patch $2"
sdc_file=$(realpath "$3") || fail "no SDC $3"
threads=$4
shift 4
tools=$(realpath "$(dirname "$0")")

. "$tools/eqcheck_libraries.sh"
ref_libs=$(printf -- ' --lib %s' $liberty)

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder and reads its inputs one level below
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"

# Mutated copy
for file in "$@"; do
    mkdir -p "$work/mutant/$(dirname "$file")"
    cp "$file" "$work/mutant/$file" || fail "no file $file"
done
patch --quiet --forward --batch -d "$work/mutant" -p1 < "$patch_file" || fail "the patch does not apply"

# References of both, and the mutated copy built by the project's synthesis.
# test_scan_out stays on both sides and test_scan_en is left free.
gatesyn ref --top lka_top $ref_libs --findings "$work/in/golden.findings" -o "$work/in/golden.v" "$@" \
    > "$work/golden_ref.log" 2>&1 || fail "no reference of the RTL, see $work/golden_ref.log"
(
    cd "$work/mutant"
    gatesyn ref --top lka_top $ref_libs --findings "$work/in/mutant.findings" -o "$work/in/mutant.v" "$@" \
        > "$work/mutant_ref.log" 2>&1 &&
    gatesyn "$tools/synth.tcl" "$work/synth" "$sdc_file" "$threads" "$@" > "$work/synth.log" 2>&1
) || fail "no reference or netlist of the mutated RTL, see $work/mutant_ref.log and $work/synth.log"
cp "$work/synth/lka_top.v" "$work/in/net.v" && cp -r "$work/synth/stages" "$work/in/stages" || fail "no netlist"

list=$(printf "'%s', " $liberty)
job() {
    sed -e "s|@GOLDEN@|$1|" -e "s|@NAME@|$2|" -e "s|@LIBERTY@|${list%, }|" -e "s|@THREADS@|$threads|" \
        "$tools/eqcheck_mutant_job.yaml" > "$work/$2.yaml"
    (cd "$work" && eqcheck --config "$2.yaml" > "$2.out" 2>&1) && status=0 || status=$?
    printf '%s: ' "$2"
    grep -h 'Verdict' "$work/$2.out" || tail -5 "$work/$2.out"
    return $status
}

# The netlist is first proved against its own RTL, so that the second proof
# speaks for the mutated RTL and not only for what synthesis made of it.
cd "$work"
job in/mutant.v synthesis || fail "the netlist of the mutated RTL was not proved against it"
job in/golden.v original
