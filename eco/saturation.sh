#!/bin/sh
# STALLS saturation bench on the patched copy that make eco-source writes
set -e
cd "$(dirname "$0")/.."
eco=${ECO_BUILD:-build/eco1}
out=${1:-$eco/saturation}
mkdir -p $out

# Kit models, as for the unit benches
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $eco/design.json)

# The bench presets the count inside the writer, so it runs here and not among the sign-off benches
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-MULTIDRIVEN +define+FUNCTIONAL --top-module stall_saturation_tb -Mdir $out/obj -o sim \
    $eco/src/tb/fce_tb_pkg.sv $eco/src/tb/stall_saturation_tb.sv $rtl $models > $out/build.log 2>&1 \
    || { grep -m 5 '%Error' $out/build.log; echo "saturation: build failed, see $out/build.log"; exit 1; }

$out/obj/sim > $out/saturation.log 2>&1 || true
printf 'saturation: '
grep '^BENCH' $out/saturation.log || echo "no BENCH line, see $out/saturation.log"
grep -q '^BENCH PASS$' $out/saturation.log && ! grep -q '^BENCH FAIL' $out/saturation.log
