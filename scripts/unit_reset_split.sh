#!/bin/bash
# Unit tests of each reset asserted across a capture edge
set -euo pipefail
: "${VERILATE:?run the test through make}"

usage="usage: $0 [--rtl DIR] [--build DIR] [--seed N] [--bad]"
RTL=rtl
BUILD=build/unit_reset_split
SEED=1
BAD=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL=${2%/}; shift 2 ;;
    --build) BUILD=$2; shift 2 ;;
    --seed) SEED=$2; shift 2 ;;
    --bad) BAD=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ ! -f "$RTL/qsic_reset_sync.sv" ]; then
  echo "no RTL in $RTL" >&2
  exit 2
fi

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
T=tests/unit/reset_split
mkdir -p "$BUILD"
sed "s|^rtl/|$RTL/|" $T/files.f > "$BUILD/files.f"

passed=0
failed=0
for bench in axi core ctx; do
  top=tb_${bench}_reset_split
  echo "== $top on $RTL"
  if ! $VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j 2 \
      --top-module $top -Mdir "$BUILD/$bench" -f "$BUILD/files.f" \
      tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $T/$top.sv > "$BUILD/$bench-build.log" 2>&1; then
    tail -20 "$BUILD/$bench-build.log"
    echo "$top: build failed"
    failed=$((failed + 1))
    continue
  fi

  if [ $BAD = 0 ]; then
    if "$BUILD/$bench/V$top" +seed=$SEED > "$BUILD/$bench.log" 2>&1; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "^(FAIL|TEST|[0-9]+ points|slot 0x5A took|first write|writes in flight)|points fail$" "$BUILD/$bench.log" | cut -c1-200 | head -40 || true
    continue
  fi

  # every bad input must be caught by the check that it aims at
  case $bench in
    axi) count=3 step=50 ;;
    core) count=7 step=50 ;;
    ctx) count=2 step=100 ;;
  esac
  for n in $(seq 1 $count); do
    "$BUILD/$bench/V$top" +seed=$SEED +bad=$n +step=$step +rounds=1 > "$BUILD/$bench-bad$n.log" 2>&1 || true
    line=$(grep "^bad input $n:" "$BUILD/$bench-bad$n.log" || echo "bad input $n: no result")
    echo "$line"
    if echo "$line" | grep -qE "fails at [1-9][0-9]* points" && grep -q "TEST FAIL" "$BUILD/$bench-bad$n.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "reset-split: $passed passed, $failed failed"
[ $failed = 0 ]
