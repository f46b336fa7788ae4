#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh : equivalence job of a netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=$1
hints=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so the job runs in the resolved folder with its inputs one below
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# Reference and netlist
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# Ports that scan adds or rewires are taken off both designs
remove_flags=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  remove_flags+=(--remove-port "$port")
done

define_flags=()
for define in ${RTL_DEFINES:-}; do
  define_flags+=(-D "$define")
done

$SYNTH ref --top noc_router "${lib_flags[@]}" -G NUM_CONN="$NUM_CONN" "${define_flags[@]}" --threads "$THREADS" \
  --findings "$work/in/ref_findings.txt" "${remove_flags[@]}" -o "$work/in/ref.v" $RTL_FILES

python3 - "$netlist" "$work/in/netlist.v" ${EQUIV_REMOVE_PORTS:-} <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    declaration = re.compile(r'^\s*output\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;', re.M)
    if not declaration.search(text):
        sys.exit(f"output {port} not found in {source}")
    text = declaration.sub(lambda m: ' wire ' + (m.group(1) or '') + port + ';', text, count=1)
    text = re.sub(r'(module\s+noc_router\s*\()([^;]*?)\)\s*;',
                  lambda m: m.group(1) + re.sub(r',?\s*\b' + re.escape(port) + r'\b', '', m.group(2)) + ');',
                  text, count=1, flags=re.S)
open(target, 'w').write(text)
PYTHON

hint_line=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
  hint_line="hints: ['in/hints']"
fi

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'noc_router'
verilog_design2_top: 'noc_router'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'equiv.log'
$hint_line
EOF

# Only exit 0 is a pass; 1 is a difference and 2 or more is no answer
cd "$work"
start=$(date +%s)
status=0
$EQUIV --config job.yaml > run.txt 2>&1 || status=$?
echo "equivalence exit $status after $(( $(date +%s) - start )) s" | tee -a run.txt
tail -n 20 run.txt
exit $status
