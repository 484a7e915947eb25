#!/bin/bash
# Gate-level run of a testbench on the routed netlists
# netlist_sim.sh WORK TESTBENCH TOP_NETLIST GROUP_NETLIST [+PLUSARG ...]
# BENCH_FILES names further testbench sources, read ahead of TESTBENCH, and
# BENCH_DEFINES the configuration's defines (NAME=VALUE), given to every source.
set -euo pipefail
work=$1
bench=$2
top_netlist=$3
group_netlist=$4
shift 4

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
files=(
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  "$group_netlist"
  "$top_netlist"
  ${BENCH_FILES:-}
  "$bench"
)
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "netlist_sim: missing $file"; exit 1; }
done
mkdir -p "$work"
printf '%s\n' "${files[@]}" > "$work/files.f"

# The cell models hold zero delays only, and the memory model needs
# FUNCTIONAL. In Icarus a flop behind more clock buffers than the flop that
# feeds it takes the new Q on the same edge, and the models offer no define for
# a Q delay. Poppy shifts such a pair correctly (tried with 40 buffers of
# skew), and a run-time copy of the models with 10 ps on every flop's Q gave
# the same scan result, so the models are used as they are. A race of that
# kind would show as a chain one flop short, never as a pass.
command=(${SIM_CMD:-poppy sim} -f "$work/files.f" --top "$(basename "$bench" .sv)"
  --seed "${SIM_SEED:-1}" -nospecify -DFUNCTIONAL
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}")
for define in ${BENCH_DEFINES:-}; do
  command+=("-D$define")
done
command+=("$@")
echo "netlist_sim: ${command[*]}"
start=$(date +%s)
status=0
timeout "${SIM_TIMEOUT:-1200}" "${command[@]}" || status=$?
echo "netlist_sim: exit $status after $(( $(date +%s) - start )) s"
exit $status
