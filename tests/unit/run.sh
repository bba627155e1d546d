#!/bin/sh
# Builds and runs the unit testbenches; each prints BENCH PASS or BENCH FAIL
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build/rtl_c}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL"

verilator $flags --top-module ahb_bridge_tb -Mdir $out/ahb_bridge -o sim \
    tests/unit/ahb_bridge_tb.sv rtl/ahb_slave.sv rtl/register_bridge.sv rtl/synchronizer.sv \
    rtl/reset_synchronizer.sv rtl/clock_gate.sv $models > $out/ahb_bridge.build.log 2>&1
$out/ahb_bridge/sim > $out/ahb_bridge.log
grep '^BENCH' $out/ahb_bridge.log
grep -q '^BENCH PASS$' $out/ahb_bridge.log

verilator $flags --top-module record_writer_tb -Mdir $out/record_writer -o sim \
    tests/unit/record_writer_tb.sv rtl/record_writer.sv rtl/sram_2p_512x32.sv $models > $out/record_writer.build.log 2>&1
$out/record_writer/sim > $out/record_writer.log
grep '^BENCH' $out/record_writer.log
grep -q '^BENCH PASS$' $out/record_writer.log
