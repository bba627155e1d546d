#!/bin/sh
# Latency testbench of the 133 MHz grade, on its source copy and on a bad input that must fail
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build/grade_tests}
design=build/fce133/design.json
source=build/fce133/src
if [ ! -f $design ]; then
    echo "latency: $design is missing, run make grade-source first"
    exit 1
fi
mkdir -p $out
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
table_models="$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN +define+FUNCTIONAL"

# Bench on the grade's files in design order, taken from the given source folder
build() {
    name=$1
    folder=$2
    mkdir -p $out/$name
    files=$(python3 -c 'import json; print(" ".join(json.load(open("'$design'"))["files"]))' | sed "s#$source/#$folder/#g")
    if ! verilator $flags --top-module latency_tb -Mdir $out/$name/obj -o sim tests/grade/latency_tb.sv $files \
            $models $table_models > $out/$name.build.log 2>&1; then
        tail -20 $out/$name.build.log
        echo "$name: build failed"
        exit 1
    fi
    $out/$name/obj/sim > $out/$name.log 2>&1 || true
    grep '^latency worst' $out/$name.log || true
}

# The grade as patched
build latency $source
verdict=$(grep '^BENCH' $out/latency.log | tail -1)
echo "latency: ${verdict:-no verdict}"
if [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $out/latency.log; then
    exit 1
fi

# One more register stage on every lane's path must break the first-record bound
bad=$out/grade_latency_stage
rm -rf $bad/src
mkdir -p $bad/src
cp -r $source/rtl $bad/src/
patch -s -p1 -d $bad/src < tests/cases/grade_latency_stage/lane_pipe_stages.patch
build grade_latency_stage $bad/src
verdict=$(grep '^BENCH' $out/grade_latency_stage.log | tail -1)
echo "grade_latency_stage, which must fail: ${verdict:-no verdict}"
if grep -q '^BENCH PASS' $out/grade_latency_stage.log || ! grep -q '^BENCH FAIL .*register stage' $out/grade_latency_stage.log; then
    echo "grade_latency_stage: the bench did not fail on its latency budget"
    exit 1
fi
