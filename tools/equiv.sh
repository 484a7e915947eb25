#!/bin/bash
# Equivalence of one level's netlist with its RTL: equiv.sh LEVEL NETLIST
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
set -euo pipefail
level=$1
netlist=$2
root=$(pwd)
work=$(readlink -f build)/equiv/$level
rm -rf "$work"
mkdir -p "$work/in"

lib=$LIB_SLOW
sram_lib=$SRAM_LIB_SLOW
design=design.json
boxes=()
if [ "$level" = qsic_lane_group ]; then
  design=designs/qsic_lane_group.json
else
  boxes=(--blackbox qsic_lane_group)
fi
files=$(python3 -c "import json,sys; print(' '.join('$root/' + f for f in json.load(open('$design'))['files']))")

gatesyn ref --top "$level" --lib "$lib" --lib "$sram_lib" "${boxes[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $files > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"

clocks="['clk']"
if [ "$level" = qsic ]; then
  clocks="['clk', 'axi_clk', 'tck']"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_WALL:-3000}
JOB
if [ "$level" = qsic ]; then
  echo "control_rule: off" >> "$work/job.yaml"
  echo "reset: {rst_n: 0, axi_rst_n: 0, trst_n: 0}" >> "$work/job.yaml"
  echo "reset_cycles: 4" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > eq.log 2>&1 || status=$?
grep -E "Verdict" eq.log | tail -1
exit $status
