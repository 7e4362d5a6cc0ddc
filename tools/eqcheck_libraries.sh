# ----------------------------------------------------------------------------
# eqcheck_libraries.sh
# Slow-corner Liberty files of the equivalence jobs
# ----------------------------------------------------------------------------

# Sourced by the equivalence scripts; sets liberty to the cell and macro files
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
