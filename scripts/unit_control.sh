#!/bin/bash
# Unit test of the AXI slave, registers and context manager
set -euo pipefail
: "${VERILATE:?run the test through make}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
$VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 \
  --top-module tb_control -Mdir build/unit_control -f tests/unit/control/files.f \
  $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for phase in 0 1; do
  build/unit_control/Vtb_control +phase=$phase | tee build/unit_control/phase$phase.log | tail -1
  grep -q "TEST PASS" build/unit_control/phase$phase.log
done
