#!/bin/bash
# Unit tests of the delay line and combiner, TAP, BIST engine and flow, and clamps
# unit_infra.sh [BUILD_DIR]
set -euo pipefail
: "${VERILATE:?run the test through make}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACRO="-DFUNCTIONAL $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
VL="$VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2"
T=tests/unit/infra
OUT=${1:-build/unit/infra}
mkdir -p "$OUT"

$VL --top-module tb_delay_combiner -Mdir $OUT/dc $MACRO $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v \
  rtl/qsic_pkg.sv rtl/qsic_reset_sync.sv rtl/qsic_cmp_in.sv rtl/qsic_sram_256x32.sv \
  rtl/qsic_delay_line.sv rtl/qsic_combiner.sv $T/tb_delay_combiner.sv
$OUT/dc/Vtb_delay_combiner

$VL --top-module tb_tap -Mdir $OUT/tap rtl/qsic_sync2.sv rtl/qsic_tap.sv $T/tb_tap.sv
$OUT/tap/Vtb_tap

for faulty in -1 3; do
  $VL --top-module tb_mbist -GFAULTY_MEM=$faulty -Mdir $OUT/mbist$faulty $MACRO \
    rtl/qsic_mbist.sv rtl/qsic_sram_256x32.sv $T/faulty_sram_256x32.sv $T/tb_mbist.sv
  $OUT/mbist$faulty/Vtb_mbist
done

$VL --top-module tb_iso_clamp -Mdir $OUT/clamp \
  rtl/qsic_iso_clamp.sv $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $T/tb_iso_clamp.sv
$OUT/clamp/Vtb_iso_clamp

for faulty in 0 1; do
  $VL --top-module tb_bist_flow -GFAULTY_SW=$faulty -Mdir $OUT/flow$faulty $MACRO \
    $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v \
    rtl/qsic_sync2.sv rtl/qsic_reset_sync.sv rtl/qsic_tap.sv rtl/qsic_bist_ctrl.sv \
    rtl/qsic_mbist.sv rtl/qsic_sram_256x32.sv $T/faulty_sram_256x32.sv $T/tb_bist_flow.sv
  $OUT/flow$faulty/Vtb_bist_flow
done

# The bench's SRAM model must let a reset stop BIST in mid-run and still
# stop a run whose enable is high next to A_BIST_EN switching.
GUARD="-DFUNCTIONAL $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
$VL --top-module tb_bist_guard -Mdir $OUT/guard $GUARD $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v \
  rtl/qsic_reset_sync.sv rtl/qsic_mbist.sv rtl/qsic_sram_256x32.sv $T/tb_bist_guard.sv
$OUT/guard/Vtb_bist_guard
for check in "switch:A_BIST_EN changed to 0 with a memory enable high" "enable:memory enable high 2 edges after"; do
  forced=${check%%:*}
  if $OUT/guard/Vtb_bist_guard +force=$forced > $OUT/guard/$forced.log 2>&1; then
    echo "tb_bist_guard +force=$forced: the model did not stop the run"
    exit 1
  fi
  grep "${check#*:}" $OUT/guard/$forced.log
done
