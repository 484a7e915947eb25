#!/bin/bash
# Equivalence of a level's netlists with its RTL: equiv.sh LEVEL NETLIST..
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
# Run it through make (LEVEL-equiv), which sets the synthesis environment.
set -euo pipefail
level=$1
shift
[ $# -gt 0 ] || { echo "equiv.sh: no netlist given"; exit 1; }
netlists=()
for netlist in "$@"; do
  [ -s "$netlist" ] || { echo "equiv.sh: no netlist $netlist"; exit 1; }
  netlists+=("$(readlink -f "$netlist")")
done
[ "${SYNTH_TOP:-}" = "$level" ] || { echo "equiv.sh: run it as make $level-equiv"; exit 1; }

root=$(pwd)
work=$(readlink -m "${EQUIV_WORK:-build/equiv/$level}")
case $work in
  "$(readlink -f build)"/?*) ;;
  *) echo "equiv.sh: $work is not below the build folder"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work/in" "$work/hints"

# reference
lib=$LIB_SLOW
sram_lib=$SRAM_LIB_SLOW
# EQUIV_DESIGN names another design description of a level, such as the
# derivative's, which carries its lane count. EQUIV_THREADS sets the checker's
# threads apart from the synthesis's, whose count its netlists follow.
boxes=()
if [ "$level" = qsic_lane_group ]; then
  design=${EQUIV_DESIGN:-designs/qsic_lane_group.json}
else
  design=${EQUIV_DESIGN:-design.json}
  boxes=(--blackbox qsic_lane_group)
fi
files=$(python3 -c "import json,sys; print(' '.join('$root/' + f for f in json.load(open('$design'))['files']))")
# the RTL defines of a configuration, such as the derivative's lane count
defines=$(python3 -c "import json,sys; print(' '.join('-D ' + d for d in json.load(open('$design')).get('defines') or []))")

gatesyn ref --top "$level" --lib "$lib" --lib "$sram_lib" "${boxes[@]}" $defines \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $files > "$work/ref.log" 2>&1 ||
  { tail -5 "$work/ref.log"; exit 1; }

# Stitched chains pass flops that the RTL does not chain, so a netlist with
# scan flops is proved in functional mode with its scan outputs left out.
scan_outputs=scan_out
scan=no
for netlist in "${netlists[@]}"; do
  if grep -q -m 1 'sg13g2_sdf' "$netlist"; then
    scan=yes
  fi
done
if [ $scan = yes ]; then
  gatesyn ref --top "$level" --lib "$lib" --lib "$sram_lib" "${boxes[@]}" $defines \
    $(printf -- '--remove-port %s ' $scan_outputs) \
    -o "$work/in/ref_scan.v" --findings "$work/in/findings_scan.txt" $files > "$work/ref_scan.log" 2>&1 ||
    { tail -5 "$work/ref_scan.log"; exit 1; }
fi

# Hints: the flow's synthesis once more, with its inner stages written. The
# checker takes nothing in them on trust, so they serve any netlist of the
# same RTL.
( export SYNTH_OUT=$work/hints/synth.v SYNTH_REPORTS=$work/hints/reports SYNTH_STAGES=$work/in/stages
  gatesyn tools/synth_stages.tcl ) > "$work/hints/synth.log" 2>&1 ||
  { tail -5 "$work/hints/synth.log"; exit 1; }

# The checker reads each stage without the job's box file, so every stage
# gets the box ports at its end.
shopt -s nullglob
for stage in "$work"/in/stages/*.v "$work"/in/stages/*.v.gz; do
  case $stage in
    *.gz) { gzip -dc "$stage"; cat "$work/in/ref.v.boxes"; } | gzip > "$stage.tmp" && mv "$stage.tmp" "$stage" ;;
    *) cat "$work/in/ref.v.boxes" >> "$stage" ;;
  esac
done

clocks="['clk']"
golden_x=free
if [ "$level" = qsic ]; then
  clocks="['clk', 'axi_clk', 'tck']"
fi
echo "$level: $(grep -c '^x ' "$work/in/findings.txt" || true) findings of x in the reference, golden_x: $golden_x"

# one job for each netlist
cd "$work"
result=0
index=0
for netlist in "${netlists[@]}"; do
  index=$((index + 1))
  name=$index-$(basename "$netlist" .v)
  ref=in/ref.v
  if grep -q -m 1 'sg13g2_sdf' "$netlist"; then
    ref=in/ref_scan.v
    python3 - "$netlist" "in/$name.v" "$level" $scan_outputs <<'EOF'
import re
import sys

source, copy, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r'module\s+' + top + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'{source}: no module {top}')
ports = [port.strip() for port in header.group(1).split(',')]
for name in sys.argv[4:]:
    if ports.count(name) != 1:
        sys.exit(f'{source}: no single port {name}')
    ports.remove(name)
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
for name in sys.argv[4:]:
    text, count = re.subn(r'^(\s*)output(\s*\[[^\]]*\])?\s+' + re.escape(name) + r'\s*;',
                          r'\1wire\2 ' + name + ';', text, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no single declaration of output {name}')
open(copy, 'w').write(text)
EOF
  else
    cp "$netlist" "in/$name.v"
  fi

  cat > "job_$name.yaml" <<JOB
input_paths:
  - ['$ref', '$ref.boxes']
  - ['in/$name.v', '$ref.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$lib', '$sram_lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
hints: ['in/stages']
threads: ${EQUIV_THREADS:-${THREADS:-4}}
budget_wall_s: ${EQUIV_WALL:-1200}
report_json: 'report_$name.json'
JOB
  if [ "$level" = qsic ]; then
    echo "control_rule: off" >> "job_$name.yaml"
    echo "reset: {rst_n: 0, axi_rst_n: 0, trst_n: 0}" >> "job_$name.yaml"
    echo "reset_cycles: 4" >> "job_$name.yaml"
  fi
  if [ "$ref" = in/ref_scan.v ]; then
    echo "constants: {scan_en: 0}" >> "job_$name.yaml"
  fi

  status=0
  start=$(date +%s)
  eqcheck --config "job_$name.yaml" > "eq_$name.log" 2>&1 || status=$?
  echo "$netlist ($(( $(date +%s) - start )) s, $work/eq_$name.log):"
  grep -o 'Verdict: .*' "eq_$name.log" | tail -1 || echo "no verdict, exit $status"
  if [ $status -ne 0 ]; then
    grep -o 'diagnosis: suspect: .*' "eq_$name.log" | head -4 || true
  fi
  if [ $status -ne 0 ] && [ $result -eq 0 ]; then
    result=$status
  fi
done
exit $result
