#!/bin/bash
# Unit tests of each reset asserted across a capture edge, and of short AXI reset pulses
set -euo pipefail
: "${VERILATE:?run the test through make}"

usage="usage: $0 [--rtl DIR] [--build DIR] [--seed N] [--bad]"
RTL=rtl
BUILD=build/unit/reset_split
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

# An older RTL lacks the port reset synchronizer and the lag parameter.
: > "$BUILD/files.f"
while read -r file; do
  case $file in
    rtl/*)
      if [ -f "$RTL/${file#rtl/}" ]; then
        echo "$RTL/${file#rtl/}" >> "$BUILD/files.f"
      else
        echo "note: $RTL has no ${file#rtl/}"
      fi ;;
    *) echo "$file" >> "$BUILD/files.f" ;;
  esac
done < $T/files.f
DEFINES=
if grep -q ASSERT_LAG "$RTL/qsic_reset_sync.sv"; then
  DEFINES=-DSYNC_HAS_LAG
fi
if grep -qE "^ *logic +bvalid;" "$RTL/qsic_axi_slave.sv"; then
  DEFINES="$DEFINES -DSLAVE_HAS_TWINS"
fi

passed=0
failed=0
for bench in axi core ctx pulse; do
  top=tb_${bench}_reset_split
  echo "== $top on $RTL"
  if ! $VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $DEFINES --timescale 1ns/1ps -j 2 \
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
    grep -E "^(FAIL|TEST|[0-9]+ points|slot 0x5A took|first write|writes in flight|sampled|handshakes|slowest)|points fail$|lost at [0-9]+$" "$BUILD/$bench.log" | cut -c1-200 | head -40 || true
    continue
  fi

  # every bad input must be caught by the check that it aims at
  case $bench in
    axi) count=4 step=50 ;;
    core) count=8 step=50 ;;
    ctx) count=2 step=100 ;;
    pulse) count=2 step=1000 ;;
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
