#!/bin/bash
# Unit test of the AXI slave, registers and context manager
# unit_control.sh [BUILD_DIR]
set -euo pipefail
: "${VERILATE:?run the test through make}"
OUT=${1:-build/unit/control}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"
$VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 \
  --top-module tb_control -Mdir "$OUT" -f tests/unit/control/files.f \
  $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for phase in 0 1; do
  "$OUT/Vtb_control" +phase=$phase > "$OUT/phase$phase.log" 2>&1 || true
  grep -E "^(FAIL|TEST|[0-9]+ checks)" "$OUT/phase$phase.log" || true
  grep -q "^TEST PASS" "$OUT/phase$phase.log"
done
