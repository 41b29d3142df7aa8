#!/usr/bin/env bash
# ==============================================================
# fingerprint.sh  Fingerprint of every stage database present
# ==============================================================
set -euo pipefail

build=$1
work=$build/fingerprint
stages="2_floorplan 3_1_global 3_2_scan 3_place 4_1_cts 4_cts 5_1_grt 5_route 5_3_eco_func 5_4_eco 6_final"

rm -rf "$work"
mkdir -p "$work"
python3 flow/fingerprint.py --stage 1_synth --netlist "$build/1_synth.v" > "$work/1_synth.txt"

# One session a stage, four at a time. A stage that has no database
# yet is listed as missing, so a run that stopped shows where.
present=""
for stage in $stages; do
    if [ -f "$build/$stage.odb" ]; then
        present="$present $stage"
    else
        echo "$stage  missing" > "$work/$stage.txt"
    fi
done

status=0
echo $present | tr ' ' '\n' | xargs -r -P 4 -I{} sh -c '
    FP_STAGE={} FP_DB='"$build"'/{}.odb FP_WORK='"$work"' THREADS=2 \
        openroad -exit -no_init -log '"$work"'/{}.log flow/fingerprint.tcl > /dev/null &&
    python3 flow/fingerprint.py --stage {} --netlist '"$work"'/{}.v --def '"$work"'/{}.def \
        --figures '"$work"'/{}.log > '"$work"'/{}.txt &&
    rm -f '"$work"'/{}.v '"$work"'/{}.def '"$work"'/{}.spef ||
    { echo "{}  fingerprint failed, see '"$work"'/{}.log" > '"$work"'/{}.txt; exit 1; }' || status=1

{
    echo "tools   openroad $(openroad -version 2>/dev/null | tail -1), $(yosys -V), threads $THREADS"
    for stage in 1_synth $stages; do
        cat "$work/$stage.txt"
    done
} > "$build/fingerprints.txt"
cat "$build/fingerprints.txt"
exit $status
