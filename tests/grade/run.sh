#!/bin/sh
# Latency testbench on a patched source copy and core period, then on a bad input that must fail
# (DESIGN, SOURCE and PERIOD default to the 133 MHz grade's copy at 7.5 ns)
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build/grade_tests}
design=${DESIGN:-build/fce133/design.json}
source=${SOURCE:-build/fce133/src}
period=${PERIOD:-7.5}
if [ ! -f $design ]; then
    echo "latency: $design is missing, run make grade-source (or the copy's own source target) first"
    exit 1
fi
package=$source/tb/fce_tb_pkg.sv
if [ ! -f $package ]; then
    echo "latency: $package is missing"
    exit 1
fi
mkdir -p $out
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
table_models="$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN +define+FUNCTIONAL"

# Bench on the copy's files in design order, taken from the given source folder
build() {
    name=$1
    folder=$2
    mkdir -p $out/$name
    files=$(python3 -c 'import json; print(" ".join(json.load(open("'$design'"))["files"]))' | sed "s#$source/#$folder/#g")
    if ! verilator $flags --top-module latency_tb -Mdir $out/$name/obj -o sim $package tests/grade/latency_tb.sv \
            $files $models $table_models > $out/$name.build.log 2>&1; then
        tail -20 $out/$name.build.log
        echo "$name: build failed"
        exit 1
    fi
    $out/$name/obj/sim +core_period=$period > $out/$name.log 2>&1 || true
    grep '^latency bounds\|^latency worst' $out/$name.log || true
}

# The copy as patched
echo "latency: $source at $period ns"
build latency $source
verdict=$(grep '^BENCH' $out/latency.log | tail -1)
echo "latency: ${verdict:-no verdict}"
if [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $out/latency.log; then
    exit 1
fi

# One more register stage on every lane's path must break the first-record bound. The bench holds
# that bound at the grade's 7.5 ns only.
if grep -q '^latency bounds.*stage bound none' $out/latency.log; then
    echo "grade_latency_stage: not run, no stage bound at $period ns"
    exit 0
fi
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
