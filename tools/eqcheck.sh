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

libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for vt in RVT LVT SLVT; do
    for lib in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
        liberty="$liberty $libs/asap7sc7p5t_$lib"
    done
done
for macro in fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28; do
    liberty="$liberty $libs/$macro.lib"
done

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
