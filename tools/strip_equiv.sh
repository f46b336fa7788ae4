#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# strip_equiv.sh : equivalence of a noc_strip netlist against its RTL
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=$1
hints=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

test -s "$netlist" || { echo "no netlist $netlist"; exit 1; }

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so the job runs in the resolved folder with its inputs one below
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# ============================================================================
# Reference
# ============================================================================

# The router's RTL only gives the box its pins; the block is compared at them
$SYNTH ref --top noc_strip --lib "$lib" --blackbox noc_router --threads "$THREADS" \
  --findings "$work/in/ref_findings.txt" -o "$work/in/ref_rtl.v" $BLOCK_RTL $STRIP_RTL

# A finding other than names in use would need a dont_care the job lacks
if grep -Ev '^(file|module|box|wire|memory) ' "$work/in/ref_findings.txt"; then
  echo "reference findings above are not handled by this job"
  exit 1
fi

# ============================================================================
# Router scan inputs tied off on both sides
# ============================================================================

# The layout puts each chain's partner flops between the top's scan_in and the
# router's scan_in, which the RTL connects straight. Those pins matter only in
# shift, which the scan shift simulation covers, so both sides tie them low.
tie_router_scan_in() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

head = re.compile(r'\bnoc_router\s+(\\\S+\s|\w+)\s*\(')
found = list(head.finditer(text))
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} instances of noc_router, not one")
start = found[0].end()
end = text.index(');', start)
pins = text[start:end]

# A connection holds a net or a concatenation, never a parenthesis
pins, buses = re.subn(r"\.scan_in\s*\([^()]*\)", ".scan_in(8'h00)", pins)
if buses != 1:
    sys.exit(f"{source}: {buses} bus connections of the router's scan_in, not one")
if re.search(r'^\s*module\s+noc_router\b', text, re.M):
    sys.exit(f"{source}: holds a module noc_router, where a box is expected")
open(target, 'w').write(text[:start] + pins + text[end:])
PYTHON
}

tie_router_scan_in "$work/in/ref_rtl.v" "$work/in/ref.v"
mv "$work/in/ref_rtl.v.boxes" "$work/in/ref.v.boxes"
rm -f "$work/in/ref_rtl.v"
tie_router_scan_in "$netlist" "$work/in/netlist.v"

hint_line=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
  hint_line="hints: ['in/hints']"
fi

# ============================================================================
# Job
# ============================================================================

# scan_out stays compared, since it is the router's own scan_out on both sides
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'noc_strip'
verilog_design2_top: 'noc_strip'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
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
timeout $(( EQUIV_BUDGET + 300 )) $EQUIV --config job.yaml > run.txt 2>&1 || status=$?
echo "equivalence exit $status after $(( $(date +%s) - start )) s" | tee -a run.txt
tail -n 20 run.txt
exit $status
