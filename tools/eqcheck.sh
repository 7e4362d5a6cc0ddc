#!/bin/sh
# ----------------------------------------------------------------------------
# eqcheck.sh
# Placed netlist against the RTL, with scan held off
# ----------------------------------------------------------------------------

# Words: work folder, netlist, synthesis stages folder, threads, RTL files.
set -eu

work=$(realpath -m "$1")
netlist=$2
stages=$3
threads=$4
shift 4

. "$(dirname "$0")/eqcheck_libraries.sh"

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder and reads its inputs one level below
rm -rf "$work"
mkdir -p "$work/in"

# Reference and candidate both lose test_scan_out, which differs once the
# chains are stitched. test_scan_en and test_mode are held at 0.
gatesyn ref --top lka_top $(printf -- ' --lib %s' $liberty) --remove-port test_scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
perl -0777 -pe 's/,\s*test_scan_out\s*\)\s*;/);/; s/\boutput\s*\[7:0\]\s*test_scan_out\s*;/wire [7:0] test_scan_out;/' \
    "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

list=$(printf "'%s', " $liberty)
sed -e "s|@LIBERTY@|${list%, }|" -e "s|@THREADS@|$threads|" \
    "$(dirname "$0")/eqcheck_job.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$?
grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out
exit $status
