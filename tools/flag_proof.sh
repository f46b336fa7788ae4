#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flag_proof.sh : input stages and ECC flags, registers paired
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys=${YOSYS:-yosys}
budget=${FLAG_PROOF_BUDGET:-600}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so each job runs in the resolved folder with its inputs one below
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"
start=$(date +%s)

# ============================================================================
# Reference and netlist
# ============================================================================

libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

define_flags=()
for define in ${RTL_DEFINES:-}; do
  define_flags+=(-D "$define")
done

$SYNTH ref --top noc_router "${lib_flags[@]}" -G NUM_CONN="$NUM_CONN" "${define_flags[@]}" --threads "$THREADS" \
  --findings "$work/in/ref_findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }

# A fault, when asked for, ties the data pin of one register to the data net
# of another, so that a run can be seen to fail
python3 - "$netlist" "$work/in/netlist.v" ${FLAG_FAULT:-} <<'PYTHON'
import re
import sys

source, target, *fault = sys.argv[1:]
text = open(source).read()
if fault:
    victim, donor = fault
    def instance(name):
        found = re.search(r'^\s*sg13g2_\w+\s+\\' + re.escape(name) + r'\$\S*\s*\((.*?)\);', text, re.M | re.S)
        if not found:
            sys.exit(f'register {name} not found in {source}')
        return found
    donor_net = re.search(r'\.D\(([^()]*)\)', instance(donor).group(1)).group(1)
    body = instance(victim)
    data = re.search(r'\.D\(([^()]*)\)', body.group(1))
    start = body.start(1) + data.start(1)
    text = text[:start] + donor_net + text[body.start(1) + data.end(1):]
    print(f'fault: data of {victim} taken from {donor} ({data.group(1).strip()} -> {donor_net.strip()})')
open(target, 'w').write(text)
PYTHON

# Both designs as bit-level netlists
$yosys -q -p "read_verilog $work/in/ref.v; write_json $work/in/ref.json" > "$work/read.log" 2>&1 \
  || { tail -n 20 "$work/read.log"; exit 1; }
$yosys -q -p "read_verilog $work/in/netlist.v; write_json $work/in/netlist.json" >> "$work/read.log" 2>&1 \
  || { tail -n 20 "$work/read.log"; exit 1; }

# ============================================================================
# Cut at the registers that feed each part
# ============================================================================

# Job "stages" holds every register of the five input stages, job "flags" the
# ten ECC flags alone. Each keeps its registers and the logic in front of
# their data, clock, enable and reset pins back to the first register or
# top input, in the RTL's reference and in the netlist alike. A register on
# that border becomes an input named after the register, which is what
# paired registers make of it anyway, and each register of the part drives
# an output of its own name.
python3 - "$work" <<'PYTHON'
import json
import os
import re
import sys

work = sys.argv[1]
OUTPUTS = {'Y', 'X', 'Q', 'Q_N', 'GCLK', 'A_DOUT', 'B_DOUT', 'L_HI', 'L_LO'}
STORES  = {'Q', 'Q_N', 'GCLK', 'A_DOUT', 'B_DOUT'}
PARTS   = {
    'stages': r'g_port\[\d+\]\.u_input\.',
    'flags':  r'g_port\[\d+\]\.u_input\.(single|double)_error_q$',
}

def load(name):
    return json.load(open(f'{work}/in/{name}.json'))['modules']['noc_router']

reference = load('ref')
netlist   = load('netlist')

# The reference names a word register by its cell, so each bit takes the
# name of the wire on its Q pin
widths = {name: (net.get('offset', 0), len(net['bits'])) for name, net in reference['netnames'].items()}
owners = {}
text = open(f'{work}/in/ref.v').read()
for found in re.finditer(r'^\s*\\\$\w+\s+#\(.*?\)\s+(\S+)\s+\((.*?)\);', text, re.M | re.S):
    cell, body = found.groups()
    q = re.search(r'\.Q\(\s*\\?(\S+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)', body)
    if not q:
        continue
    wire, high, low = q.groups()
    offset, width = widths[wire]
    if high is None:
        bits = range(offset, offset + width)
    else:
        bits = range(int(low if low is not None else high), int(high) + 1)
    owners[cell.lstrip('\\')] = [wire if width == 1 and high is None else f'{wire}[{bit}]' for bit in bits]

def reference_name(cell, port, bit, width):
    if cell in owners and port == 'Q':
        return owners[cell][bit]
    return cell if width == 1 else f'{cell}[{bit}]'

def netlist_name(cell, port, bit, width):
    base = cell.split('$')[0]
    return base if width == 1 else f'{base}[{bit}]'

def cut(module, naming, pattern):
    cells = module['cells']
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if port in OUTPUTS:
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = (name, port, index, len(bits))
    top_input = {}
    for name, port in module['ports'].items():
        if port['direction'] == 'input':
            for bit in port['bits']:
                if isinstance(bit, int):
                    top_input[bit] = name
    def store_port(name):
        return next((port for port in cells[name]['connections'] if port in STORES), None)

    # Registers of the part
    part = set()
    for name in cells:
        port = store_port(name)
        if port and re.match(pattern, naming(name, port, 0, len(cells[name]['connections'][port]))):
            part.add(name)

    # Logic in front of them
    keep = set(part)
    border = {}
    inputs = set()
    seen = set()
    stack = [bit for name in part for port, bits in cells[name]['connections'].items() if port not in OUTPUTS
             for bit in bits]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit in top_input:
            inputs.add(top_input[bit])
            continue
        if bit not in driver:
            continue
        name = driver[bit][0]
        if name in keep:
            continue
        if store_port(name):
            border[bit] = naming(*driver[bit])
            continue
        keep.add(name)
        stack += [x for port, bits in cells[name]['connections'].items() if port not in OUTPUTS for x in bits]

    # A clock gate's output is named after its pin, because its own name is
    # that of an instance in the same module
    registers = {}
    for name in part:
        port = store_port(name)
        bits = cells[name]['connections'][port]
        for index, bit in enumerate(bits):
            register = naming(name, port, index, len(bits))
            if port != 'Q':
                register += f'.{port}'
            registers[register] = (bit, f'{name}[{index}]' if naming is reference_name else name)
    return {'part': part, 'keep': keep, 'border': border, 'inputs': inputs, 'registers': registers}

def write(module, result, border_names, input_names, path):
    next_bit = 1 + max(bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int))
    by_name = {}
    for bit, name in result['border'].items():
        if name in by_name:
            sys.exit(f'{name}: two border bits')
        by_name[name] = bit
    ports = {name: module['ports'][name] for name in input_names}
    for name in border_names:
        if name not in by_name:
            by_name[name] = next_bit
            next_bit += 1
        ports[name] = {'direction': 'input', 'bits': [by_name[name]]}
    for name, (bit, _) in sorted(result['registers'].items()):
        ports[name] = {'direction': 'output', 'bits': [bit]}
    cells = {name: module['cells'][name] for name in sorted(result['keep'])}
    inside = {bit for port in ports.values() for bit in port['bits']}
    for cell in cells.values():
        for port, bits in cell['connections'].items():
            if port in OUTPUTS:
                inside.update(bit for bit in bits if isinstance(bit, int))
    netnames = {}
    for name, net in module['netnames'].items():
        bits = [bit for bit in net['bits'] if isinstance(bit, int)]
        if name in ports or any(bit in result['border'] for bit in bits) or not all(bit in inside for bit in bits):
            continue
        netnames[name] = net
    for name, port in ports.items():
        netnames[name] = {'hide_name': 0, 'bits': port['bits'], 'attributes': {}}
    design = {'modules': {'noc_router': {'attributes': {'top': '1'}, 'ports': ports, 'cells': cells,
                                         'netnames': netnames}}}
    json.dump(design, open(path, 'w'))

summary = {}
for job, pattern in PARTS.items():
    os.makedirs(f'{work}/{job}/in', exist_ok=True)
    golden = cut(reference, reference_name, pattern)
    candidate = cut(netlist, netlist_name, pattern)
    border_names = sorted(set(golden['border'].values()) | set(candidate['border'].values()))
    input_names = sorted(golden['inputs'] | candidate['inputs'])
    write(reference, golden, border_names, input_names, f'{work}/{job}/in/golden.json')
    write(netlist, candidate, border_names, input_names, f'{work}/{job}/in/netlist.json')
    summary[job] = {
        'inputs': input_names,
        'registers': {name: [golden['registers'].get(name, (0, None))[1], candidate['registers'].get(name, (0, None))[1]]
                      for name in sorted(set(golden['registers']) | set(candidate['registers']))},
        'gates': [len(golden['keep']) - len(golden['part']), len(candidate['keep']) - len(candidate['part'])],
        'border': [len(set(golden['border'].values())), len(set(candidate['border'].values()))],
    }
    print(f'{job:7s} registers {len(golden["registers"])} / {len(candidate["registers"])}, '
          f'border {summary[job]["border"][0]} / {summary[job]["border"][1]}, '
          f'cells {summary[job]["gates"][0]} / {summary[job]["gates"][1]} (reference / netlist)')
json.dump(summary, open(f'{work}/parts.json', 'w'), indent=1)
PYTHON

# ============================================================================
# Jobs
# ============================================================================

lib_list=$(printf "'%s', " "${libs[@]}")
statuses=()
for job in stages flags; do
  for design in golden netlist; do
    $yosys -q -p "read_json $work/$job/in/$design.json; write_verilog -noattr $work/$job/in/$design.v" \
      >> "$work/read.log" 2>&1 || { tail -n 20 "$work/read.log"; exit 1; }
  done
  cp "$work/in/ref.v.boxes" "$work/$job/in/ref.v.boxes"

  # Clocks and held inputs that the part reads
  inputs=$(python3 -c "import json; print(' '.join(json.load(open('$work/parts.json'))['$job']['inputs']))")
  clocks=()
  constants=()
  for port in $inputs; do
    case $port in
      clk|cfg_clk)       clocks+=("'$port'") ;;
      scan_en|scan_mode) constants+=("$port: 0") ;;
    esac
  done
  clock_list=$(IFS=,; echo "${clocks[*]}")
  constant_line=""
  if [ ${#constants[@]} -gt 0 ]; then
    constant_line="constants: {$(IFS=,; echo "${constants[*]}")}"
  fi

  cat > "$work/$job/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'noc_router'
verilog_design2_top: 'noc_router'
liberty_files: [${lib_list%, }]
registers: paired
golden_x: free
coarse_cells: true
clock: [$clock_list]
control_rule: off
$constant_line
threads: $THREADS
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
EOF

  # Only exit 0 is a pass; 1 is a difference and 2 or more is no answer
  status=0
  (cd "$work/$job" && $EQUIV --config job.yaml > run.txt 2>&1) || status=$?
  statuses+=("$status")
done

# ============================================================================
# Verdict
# ============================================================================

python3 - "$work" "$netlist" "$(( $(date +%s) - start ))" "${statuses[@]}" <<'PYTHON'
import json
import os
import sys

work, netlist, seconds, *statuses = sys.argv[1:]
parts = json.load(open(f'{work}/parts.json'))
statuses = dict(zip(['stages', 'flags'], map(int, statuses)))
lines = []
reports = {}
for job, status in statuses.items():
    path = f'{work}/{job}/report.json'
    report = json.load(open(path)) if os.path.exists(path) else {}
    reports[job] = report
    registers = report.get('registers', {})
    compared = report.get('comparison', {}).get('compare_points_compared', 0)
    lines.append(f'{job:7s} exit {status}  {report.get("verdict", "no report"):14s} '
                 f'pairs {registers.get("paired", 0):5d}  unpaired {registers.get("unpaired", "-")}  '
                 f'points compared {compared}')
    names = {}
    for name, (golden, candidate) in parts[job]['registers'].items():
        names[golden] = names[candidate] = name
    for failing in report.get('diagnosis', {}).get('failing', []):
        golden, candidate = str(failing.get('golden')), str(failing.get('candidate'))
        name = names.get(golden.split(':')[0], names.get(candidate.split(':')[0], golden))
        lines.append(f'        differs {name} ({golden} / {candidate})')

# The ten pairs, as the checker reports them for the flags job
pairs = {candidate: golden for golden, candidate in reports['flags'].get('registers', {}).get('renamed', [])}
flags = parts['flags']['registers']
lines.append('')
lines.append(f'{"flag":36s} {"RTL register":16s} {"netlist register":50s} proved')
proved = 0
for name, (golden, candidate) in flags.items():
    paired = candidate is not None and pairs.get(candidate) == golden
    passed = paired and statuses['flags'] == 0 and statuses['stages'] == 0
    proved += passed
    lines.append(f'{name:36s} {str(golden):16s} {str(candidate):50s} {"yes" if passed else "no"}')

stages = reports['stages'].get('registers', {}).get('paired', 0)
ok = len(flags) == 10 and proved == 10 and set(statuses.values()) == {0}
verdict = (f'FLAG PROOF {"PASS" if ok else "FAIL"} {proved}/10 ECC flags paired and proved, '
           f'input stages {stages} register pairs, exit {statuses["stages"]} and {statuses["flags"]}, {seconds} s, '
           f'{netlist}')
lines.append('')
lines.append(verdict)
open(f'{work}/summary.txt', 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines))
sys.exit(0 if ok else 1)
PYTHON
