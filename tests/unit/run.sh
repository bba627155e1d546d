#!/bin/sh
# Builds and runs the unit testbenches; each run prints BENCH PASS or BENCH FAIL
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build/rtl_c}
mkdir -p $out
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
table_models="$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL"

# One run of a built bench, named after its bench and test
run() {
    bench=$1
    name=$2
    shift 2
    $out/$bench/sim "$@" > $out/$name.log
    printf '%s: ' $name
    grep '^BENCH' $out/$name.log
    grep -q '^BENCH PASS$' $out/$name.log
}

verilator $flags --top-module ahb_bridge_tb -Mdir $out/ahb_bridge -o sim \
    tests/unit/ahb_bridge_tb.sv rtl/ahb_slave.sv rtl/register_bridge.sv rtl/synchronizer.sv \
    rtl/reset_synchronizer.sv rtl/clock_gate.sv $models > $out/ahb_bridge.build.log 2>&1
run ahb_bridge ahb_bridge

verilator $flags --top-module record_writer_tb -Mdir $out/record_writer -o sim \
    tests/unit/record_writer_tb.sv rtl/record_writer.sv rtl/sram_2p_512x32.sv $models > $out/record_writer.build.log 2>&1
run record_writer record_writer

verilator $flags --top-module lane_tb -Mdir $out/lane -o sim \
    tests/unit/lane_tb.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/clock_gate.sv rtl/sram_2p_512x32.sv \
    rtl/sram_1p_64x64.sv rtl/lane_fifo.sv rtl/lane_receiver.sv rtl/fail_extractor.sv rtl/fail_bank.sv \
    rtl/compactor_expander.sv rtl/lane_pipe.sv $models $table_models > $out/lane.build.log 2>&1
run lane lane

verilator $flags --top-module merge_tb -Mdir $out/merge -o sim \
    tests/unit/merge_tb.sv rtl/clock_gate.sv rtl/head_buffer.sv rtl/ordered_merge.sv $models > $out/merge.build.log 2>&1
for test in random rate single stall disable equal follow overtake wrap; do
    run merge merge_$test +test=$test
done

verilator $flags --top-module window_tb -Mdir $out/window -o sim \
    tests/unit/window_tb.sv rtl/clock_gate.sv rtl/dedup_window.sv $models > $out/window.build.log 2>&1
for test in random burst split saturate alternate hits split_follow fill_newer close_hold latency; do
    run window window_$test +test=$test
done

# The registered answer path on the whole FCE: reads after each reset, reads racing table writes,
# a fab reset in the middle of a read
verilator $flags -Wno-MULTIDRIVEN --top-module answer_review_tb -Mdir $out/answer_review -o sim \
    tests/unit/answer_review_tb.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    $models $table_models > $out/answer_review.build.log 2>&1
run answer_review answer_review
