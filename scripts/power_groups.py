#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py : sign-off power by cell class and register group
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SRAM = re.compile(r"RM_IHPSG13_")
GATE = re.compile(r"sg13g2_s?lgcp_")
# The SRAM clocks pass through delay cells, so these count as clock buffers.
BUFFER = re.compile(r"sg13g2_(buf_|inv_|dlygate)\w+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna|tie)")
NOT_IN_NETLIST = re.compile(r"sg13g2_(fill|decap|tap)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH]\w+|\d+|\S")


# Source registers by unit and name, first match wins
GROUPS = [
    ("lookup entries", "u_input", {"entry_valid", "entry_guar", "entry_queue", "entry_be_port",
                                   "entry_out_id"}),
    ("response registers", "u_input u_queue u_regulator", {"rsp"}),
    ("error and drop counters", "u_input", {"drop_count_q", "drop_sticky_q", "single_count_q",
                                            "double_count_q"}),
    ("queue tail pointers", "u_queue", {"g_tail_q", "be_tail_q"}),
    ("head pointers and counts", "u_queue", {"g_head_q", "g_count_q", "g_nonempty", "g_several",
                                             "g_full", "be_head_q", "be_count_q", "be_nonempty",
                                             "be_several", "be_full"}),
    ("headroom counts", "u_queue", {"headroom_q", "room_left_q"}),
    ("token counts", "u_regulator", {"tokens"}),
    ("slacks", "u_regulator", {"slack_ahead"}),
    ("slack registers ahead of heads", "u_queue", {"slack_q", "formed_q"}),
    ("read-ahead and wrap counts", "u_queue", {"taken_count_q", "read_ptr_q", "wrapped_q", "issued_q",
                                               "issued_queue_q", "issued_position_q", "issued_wraps_q",
                                               "landing_q", "landing_queue_q", "landing_position_q",
                                               "landing_wraps_q", "stamp_q"}),
    ("stamp counters", "u_queue", {"stamp_count_q"}),
    ("data path", "u_input", {"link_flit_q", "lk_flit"}),
    ("data path", "u_queue", {"read_data_q"}),
    ("data path", "u_crossbar", {"tx_flit"}),
    ("programmed fields", "u_regulator", {"rate_value", "burst_value", "deadline_value",
                                          "route_value"}),
    ("best-effort port array", "u_queue", {"be_port_q"}),
]
GROUP_ORDER = list(dict.fromkeys(name for name, _, _ in GROUPS)) + ["spare flops", "rest"]


def fail(message):
    sys.exit("power_groups: " + message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


# Per-instance power report
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)} in the header")
    index = {name: header.index(name) for name in COLUMNS}
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, cell = fields[index["instance"]], fields[index["cell"]]
            values = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            fail(f"{path}:{number}: can't parse the line '{line[:120]}'")
        if not name or not cell or not all(map(math.isfinite, values)):
            fail(f"{path}:{number}: can't parse the line '{line[:120]}'")
        if name in power:
            fail(f"{path}:{number}: instance {name} given twice")
        power[name] = (cell, values[-1])
    if not power:
        fail(f"{path}: no instances")
    return power


# Flat structural Verilog
def read_netlist(path):
    # Escaped names lose their backslash, as in the power report
    tokens = [token[1:] if token.startswith("\\") else token
              for token in TOKEN.findall(read_text(path))]
    inputs, aliases, instances = set(), {}, {}
    position = 0

    def until(end):
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != end:
            position += 1
        if position == len(tokens):
            fail(f"{path}: no '{end}' after '{' '.join(tokens[start:start + 6])}'")
        position += 1
        return tokens[start:position - 1]

    if "module" not in tokens:
        fail(f"{path}: no module")
    position = tokens.index("module")
    until(";")
    while position < len(tokens) and tokens[position] != "endmodule":
        keyword = tokens[position]
        position += 1
        if keyword in ("input", "output", "inout", "wire"):
            names = until(";")
            if keyword == "input":
                inputs.update(name for name in names if re.match(r"[A-Za-z_]", name))
        elif keyword == "assign":
            statement = until(";")
            if len(statement) != 3 or statement[1] != "=":
                fail(f"{path}: can't parse 'assign {' '.join(statement)}'")
            aliases[statement[0]] = statement[2]
        else:
            name = tokens[position]
            body = until(";")[1:]
            pins = {}
            depth, pin, expression = 0, None, []
            for token in body[1:-1]:
                if depth == 0 and token == ".":
                    continue
                if depth == 0 and token != "(" and token != ",":
                    pin = token
                elif token == "(":
                    depth += 1
                    if depth > 1:
                        expression.append(token)
                elif token == ")":
                    depth -= 1
                    if depth:
                        expression.append(token)
                    else:
                        pins[pin] = "".join(expression)
                        expression = []
                elif depth:
                    expression.append(token)
            if not body or body[0] != "(" or body[-1] != ")" or depth:
                fail(f"{path}: can't parse the instance {keyword} {name}")
            instances[name] = (keyword, pins)
    if position == len(tokens):
        fail(f"{path}: no endmodule")
    if not instances:
        fail(f"{path}: no instances")
    return inputs, aliases, instances


# Clock pins back to a gate or a port
def clock_roots(path, inputs, aliases, instances, clock_ports):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers")
                drivers[net] = name
    roots, tree = {}, set()

    def trace(net, sink):
        passed = []
        while net not in roots:
            passed.append(net)
            if net in drivers:
                driver = drivers[net]
                cell, pins = instances[driver]
                if GATE.match(cell):
                    roots[net] = ("gated", driver)
                elif BUFFER.match(cell) and "A" in pins:
                    tree.add(driver)
                    net = pins["A"]
                else:
                    fail(f"can't trace the clock of {sink}: net {net} is driven by {driver} ({cell})")
            elif net in aliases:
                net = aliases[net]
            elif net in clock_ports:
                roots[net] = ("free", net)
            elif net in inputs:
                fail(f"can't trace the clock of {sink}: it comes from the port {net}, not a clock")
            else:
                fail(f"can't trace the clock of {sink}: net '{net}' has no driver")
            if len(passed) > 1000:
                fail(f"can't trace the clock of {sink}: loop at net {net}")
        for step in passed:
            roots[step] = roots[net]
        return roots[net]

    flops = {}
    for name, (cell, pins) in instances.items():
        for pin in [pin for pin in pins if pin in ("CLK", "A_CLK", "B_CLK")]:
            root = trace(pins[pin], f"{name}/{pin}")
            if GATE.match(cell) and root[0] != "free":
                fail(f"{name} is clocked by another clock gate {root[1]}")
            if pin == "CLK" and not GATE.match(cell) and not SRAM.match(cell):
                flops[name] = root
    tree = {name: trace(instances[name][1]["A"], f"{name}/A")[0] for name in tree}
    return flops, tree


# Source register of each flop
def source_names(path, flops):
    if path is None:
        return {}
    sources = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: can't parse the line '{line[:120]}'")
        if fields[1] == "kept" and fields[2] in flops:
            sources[fields[2]] = fields[0]
    if not sources:
        fail(f"{path}: names no flop of the netlist")
    return sources


def group_of(source):
    if source.startswith("spare_"):
        return "spare flops"
    parts = re.sub(r"\[\d+\]", "", source).split(".")
    unit = next((part for part in parts if part.startswith("u_")), "")
    for name, units, registers in GROUPS:
        if unit in units.split() and parts[-1] in registers:
            return name
    return "rest"


def class_rows(clock_ports):
    return (["SRAMs", "flops behind clock gates"] + [f"free-running flops on {port}" for port in clock_ports] +
            ["clock tree, free-running", "clock tree behind gates", "clock gates", "other logic",
             "fill, antenna and tie cells"])


def split_power(instances_path, netlist_path, registers_path, clock_ports):
    power = read_instances(instances_path)
    inputs, aliases, instances = read_netlist(netlist_path)
    for port in clock_ports:
        if port not in inputs:
            fail(f"{netlist_path}: no input port {port}")
    flops, tree = clock_roots(netlist_path, inputs, aliases, instances, clock_ports)
    sources = source_names(registers_path, flops)

    # Netlist instances, then the cells that only the layout holds
    members = []
    for name, (cell, _) in instances.items():
        if name not in power:
            fail(f"{name} of {netlist_path} is not in {instances_path}")
        if power[name][0] != cell:
            fail(f"{name} is a {power[name][0]} in {instances_path} but a {cell} in {netlist_path}")
        members.append(name)
    members += [name for name, (cell, _) in power.items()
                if name not in instances and NOT_IN_NETLIST.match(cell)]

    classes = collections.defaultdict(lambda: [0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name in members:
        cell, watts = power[name]
        if SRAM.match(cell):
            label = "SRAMs"
        elif name in flops:
            kind, root = flops[name]
            label = "flops behind clock gates" if kind == "gated" else f"free-running flops on {root}"
            source = sources.get(name, re.sub(r"\$_\w+$", "", name))
            clocking = "behind gates" if kind == "gated" else "free-running"
            groups[(group_of(source), clocking)][0] += 1
            groups[(group_of(source), clocking)][1] += watts
        elif name in tree:
            label = "clock tree behind gates" if tree[name] == "gated" else "clock tree, free-running"
        elif GATE.match(cell):
            label = "clock gates"
        elif PHYSICAL.match(cell):
            label = "fill, antenna and tie cells"
        else:
            label = "other logic"
        classes[label][0] += 1
        classes[label][1] += watts

    # Totals against the report
    report_total = math.fsum(watts for _, watts in power.values())
    class_count = sum(count for count, _ in classes.values())
    class_total = math.fsum(watts for _, watts in classes.values())
    if class_count != len(power) or abs(class_total - report_total) > 1e-9:
        left = [name for name in power if name not in instances and not NOT_IN_NETLIST.match(power[name][0])]
        fail(f"totals disagree: the classes hold {class_count:,} instances and {class_total * 1e3:.4f} mW, "
             f"the report {len(power):,} and {report_total * 1e3:.4f} mW; not in {netlist_path}: "
             + ", ".join(left[:5]))
    flop_rows = class_rows(clock_ports)[1:2 + len(clock_ports)]
    flop_total = math.fsum(classes[label][1] for label in flop_rows)
    group_count = sum(count for count, _ in groups.values())
    group_total = math.fsum(watts for _, watts in groups.values())
    if group_count != len(flops) or abs(group_total - flop_total) > 1e-9:
        fail(f"totals disagree: the register groups hold {group_count:,} flops and {group_total * 1e3:.4f} mW, "
             f"the flop classes {len(flops):,} and {flop_total * 1e3:.4f} mW")

    classes["all flops"] = [len(flops), flop_total]
    classes["total"] = [len(power), report_total]
    notes = (f"{netlist_path}: {len(flops)} flops, {len(sources)} named by the register record, "
             f"{len(flops) - len(sources)} by instance name, {len(tree)} clock buffers and inverters")
    return classes, groups, notes


# Counts of every database for up to two, else of the first and the last
def table(title, rows, databases, labels):
    counted = range(len(databases)) if len(databases) <= 2 else (0, len(databases) - 1)
    header = [title]
    for index, label in enumerate(labels):
        header += ([f"{label} count"] if index in counted else []) + [f"{label} mW"]
    if len(databases) > 1:
        header.append("difference mW")
    lines = []
    for row in rows:
        cells = [row]
        for index, database in enumerate(databases):
            count, watts = database.get(row, (0, 0.0))
            cells += ([f"{count:,}"] if index in counted else []) + [f"{watts * 1e3:.2f}"]
        if len(databases) > 1:
            first, last = databases[0].get(row, (0, 0.0)), databases[-1].get(row, (0, 0.0))
            cells.append(f"{(last[1] - first[1]) * 1e3:+.2f}")
        lines.append(cells)
    widths = [max(len(cells[column]) for cells in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join([cells[0].ljust(widths[0])] +
                         [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]).rstrip()

    return "\n".join([rule, line(header), rule] + [line(cells) for cells in lines] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Splits sign-off's per-instance power report "
                                     "(power/instances.tsv) by cell class and register group.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of sign-off")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same database")
    parser.add_argument("--registers", help="register record of the synthesis (synth_registers.tsv)")
    parser.add_argument("--compare", nargs="+", metavar="FILE", action="append", default=[],
                        help="INSTANCES NETLIST [REGISTERS] of another database, once for each")
    parser.add_argument("--labels", nargs="+", default=["base", "revision"], metavar="LABEL")
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"], help="clock ports")
    arguments = parser.parse_args()

    runs = [(arguments.instances, arguments.netlist, arguments.registers)]
    for files in arguments.compare:
        if len(files) not in (2, 3):
            fail("--compare takes INSTANCES NETLIST [REGISTERS]")
        runs.append((files + [None])[:3])
    if len(runs) > 2 and len(arguments.labels) != len(runs):
        fail(f"--labels names {len(arguments.labels)} databases, not {len(runs)}")
    labels = arguments.labels[:len(runs)]

    results = [split_power(*run, arguments.clocks) for run in runs]
    for _, _, notes in results:
        print(notes, file=sys.stderr)

    class_tables = [classes for classes, _, _ in results]
    print(table("class", class_rows(arguments.clocks) + ["total"], class_tables, labels))
    print()

    present = set().union(*(groups for _, groups, _ in results))
    group_rows, group_tables = [], [{} for _ in results]
    for group in GROUP_ORDER:
        for clocking in ("free-running", "behind gates"):
            if (group, clocking) in present:
                row = f"{group}, {clocking}"
                group_rows.append(row)
                for database, (_, groups, _) in zip(group_tables, results):
                    database[row] = groups.get((group, clocking), (0, 0.0))
    for database, (classes, _, _) in zip(group_tables, results):
        database["all flops"] = classes["all flops"]
    print(table("register group", group_rows + ["all flops"], group_tables, labels))


if __name__ == "__main__":
    main()
