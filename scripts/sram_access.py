#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_access.py : SRAM power from access counts beside sign-off's
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys

MACRO = re.compile(r"RM_IHPSG13_")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\\[\]$]|\\.)+)\)" \{(\S+) (\S+)\}\s*$')
# Each port's enables, with the one the access leaves low
PORTS = {"write": ("A_CLK", ("A_MEN", "A_WEN"), "A_REN"),
         "read": ("B_CLK", ("B_MEN", "B_REN"), "B_WEN")}
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def fail(message):
    sys.exit("sram_access: " + message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# Activity that sign-off annotated
def read_activity(path):
    activity = {}
    for count, line in enumerate(read_text(path).splitlines(), 1):
        # The file ends with the loop that applies the array, which is code, not data.
        if line.startswith("foreach "):
            break
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{count}: can't parse the line '{line[:120]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        density = number(match.group(2), f"{path}:{count}")
        duty = number(match.group(3), f"{path}:{count}")
        if density < 0 or not 0 <= duty <= 1:
            fail(f"{path}:{count}: activity {density:g} {duty:g} is out of range")
        if name in activity:
            fail(f"{path}:{count}: {name} is given twice")
        activity[name] = (density, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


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
    macros = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[index["instance"]]:
            fail(f"{path}:{count}: can't parse the line '{line[:120]}'")
        if MACRO.match(fields[index["cell"]]):
            values = {column: number(fields[index[column]], f"{path}:{count}") for column in COLUMNS[2:]}
            macros[fields[index["instance"]]] = (fields[index["cell"]], values)
    if not macros:
        fail(f"{path}: no RM_IHPSG13_* instances")
    return macros


# Liberty groups and attributes
class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'[ \t\r]*(?:(\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    tokens, position = [], 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            fail(f"{path}: can't parse the Liberty at '{text[position:position + 40]}'")
        position = match.end()
        newline, string, mark, word = match.groups()
        tokens.append("\n" if newline else string[1:-1] if string is not None else mark or word)
    tokens.append(None)
    position = 0

    def skip_newlines():
        nonlocal position
        while tokens[position] == "\n":
            position += 1

    def expect(mark):
        nonlocal position
        skip_newlines()
        if tokens[position] != mark:
            fail(f"{path}: expected '{mark}', found '{tokens[position]}' near token {position}")
        position += 1

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            name = tokens[position]
            if name == "}" or name is None:
                return
            position += 1
            skip_newlines()
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}", None):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                # A bus range such as A_ADDR[7:0] comes in three tokens
                arguments, part = [], []
                while tokens[position] not in (")", None):
                    if tokens[position] == ",":
                        arguments.append("".join(part))
                        part = []
                    elif tokens[position] != "\n":
                        part.append(tokens[position])
                    position += 1
                if part or arguments:
                    arguments.append("".join(part))
                expect(")")
                skip_newlines()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex[name] = arguments
            else:
                fail(f"{path}: can't parse the Liberty after '{name}' near token {position}")

    top = Group("file", [])
    body(top)
    skip_newlines()
    if tokens[position] is not None:
        fail(f"{path}: unbalanced '}}' near token {position}")
    libraries = top.find("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def scaled(text, unit, path, name):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([fpnum]?)" + unit + r"\s*", text or "", flags=re.I)
    if not match:
        fail(f"{path}: can't read {name} '{text}'")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


# Liberty cell with internal power by pin
def liberty_cell(path, library, cell_name):
    cells = [cell for cell in library.find("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        fail(f"{path}: no cell {cell_name}")
    cell = cells[0]

    # Energy is capacitive_load_unit times voltage_unit squared
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load) != 2:
        fail(f"{path}: no capacitive_load_unit")
    farad = number(load[0], path) * scaled("1" + load[1], "f", path, "capacitive_load_unit")
    volt = scaled(library.attributes.get("voltage_unit"), "V", path, "voltage_unit")
    joule = farad * volt * volt
    watt = scaled(library.attributes.get("leakage_power_unit"), "W", path, "leakage_power_unit")
    if "cell_leakage_power" not in cell.attributes:
        fail(f"{path}: no cell_leakage_power in {cell_name}")
    leakage = number(cell.attributes["cell_leakage_power"], path) * watt

    widths = {}
    for kind in library.find("type"):
        first, last = kind.attributes.get("bit_from"), kind.attributes.get("bit_to")
        if first is not None and last is not None:
            widths[kind.arguments[0]] = (int(first), int(last))

    def bits(name, bus):
        match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", name)
        if match:
            first, last = int(match.group(2)), int(match.group(3) or match.group(2))
            step = 1 if last >= first else -1
            return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        if bus is not None:
            kind = bus.attributes.get("bus_type")
            if kind not in widths:
                fail(f"{path}: no type {kind} for bus {name}")
            first, last = widths[kind]
            step = 1 if last >= first else -1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    def tables(group):
        found = []
        for power in group.find("internal_power"):
            energies = []
            for edge in ("rise_power", "fall_power"):
                edge_tables = power.find(edge)
                if len(edge_tables) != 1 or "values" not in edge_tables[0].complex:
                    fail(f"{path}: {cell_name} {group.arguments[0]}: no {edge} table")
                # The kit gives every internal power as a scalar table, so there is no slew or load
                # index to choose. An indexed table is refused rather than read at a guessed point.
                values = edge_tables[0].complex["values"]
                if edge_tables[0].arguments != ["scalar"] or len(values) != 1 or "," in values[0]:
                    fail(f"{path}: {cell_name} {group.arguments[0]}: {edge} is not a scalar table")
                energies.append(number(values[0], path) * joule)
            found.append((power.attributes.get("when"), energies[0], energies[1]))
        return found

    # Tables of a bus apply to every bit, those of a pin group to its own bits
    pins = {}
    for group in cell.groups:
        members = []
        if group.kind == "pin":
            members = [(group, None)]
        elif group.kind == "bus":
            members = [(group, group)] + [(pin, None) for pin in group.find("pin")]
        for member, bus in members:
            found = tables(member)
            for bit in bits(member.arguments[0], bus) if found else []:
                pins.setdefault(bit, []).extend(found)
    return pins, leakage


# Boolean 'when' expressions
def parse_when(text):
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!&|^*+()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"can't parse the condition '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("|", "+", "^"):
            node = ("xor" if take() == "^" else "or", node, both())
        return node

    def both():
        node = negation()
        while peek() not in (None, ")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        if peek() == "(":
            take()
            node = either()
            if take() != ")":
                fail(f"can't parse the condition '{text}'")
        elif peek() is None or not re.match(r"\w", peek()):
            fail(f"can't parse the condition '{text}'")
        else:
            word = take()
            node = ("one",) if word == "1" else ("zero",) if word == "0" else ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if peek() is not None:
        fail(f"can't parse the condition '{text}'")
    return node


def probability(node, duty):
    # Every literal is taken as independent of every other, as the timer does.
    kind = node[0]
    if kind == "pin":
        return duty(node[1])
    if kind == "one":
        return 1.0
    if kind == "zero":
        return 0.0
    if kind == "not":
        return 1.0 - probability(node[1], duty)
    left, right = probability(node[1], duty), probability(node[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return 1.0 - (1.0 - left) * (1.0 - right)
    return left * (1.0 - right) + right * (1.0 - left)


def holds(node, state):
    kind = node[0]
    if kind in ("one", "zero"):
        return kind == "one"
    if kind == "pin":
        return state(node[1])
    if kind == "not":
        return not holds(node[1], state)
    left, right = holds(node[1], state), holds(node[2], state)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def label(when):
    return re.sub(r"\s+", " ", when.strip()) if when else "always"


def table(header, lines):
    widths = [max(len(cells[column]) for cells in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join([cells[0].ljust(widths[0])] +
                         [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]).rstrip()

    return "\n".join([rule, line(header), rule] + [line(cells) for cells in lines] + [rule])


class Macro:
    def __init__(self, instance, cell, reported, liberty, activity, activity_path):
        self.instance, self.cell, self.reported = instance, cell, reported
        self.liberty_path, self.pins, self.leakage = liberty
        self.activity, self.activity_path = activity, activity_path

    def activity_of(self, pin):
        name = f"{self.instance}.{pin}"
        if name not in self.activity:
            fail(f"{self.activity_path}: no activity for {name}")
        return self.activity[name]

    def tables(self, pin):
        if pin not in self.pins:
            fail(f"{self.liberty_path}: no internal power on {self.cell} {pin}")
        return self.pins[pin]

    # Port enables on one net
    def enable_duty(self, enables, idle):
        first, second = (self.activity_of(pin) for pin in enables)
        if abs(first[1] - second[1]) > 1e-6 or abs(first[0] - second[0]) > 1e-6 * max(first[0], 1.0):
            fail(f"{self.instance}: {enables[0]} has activity {first[0]:g} {first[1]:g} but {enables[1]} "
                 f"{second[0]:g} {second[1]:g}, so they are not one net")
        density, duty = self.activity_of(idle)
        if density != 0 or duty not in (0.0, 1.0):
            fail(f"{self.instance}.{idle} toggles (activity {density:g} {duty:g}), "
                 "but the access count needs it tied")
        return first[1]

    # Energy of one clock cycle with the port's enables high, then low
    def access_energies(self, access, clock, enables, idle):
        # A cycle costs the clock pin's table whose condition holds in it: A_MEN & A_WEN & !A_REN for a
        # write, B_MEN & !B_WEN & B_REN for a read, the all-low entry when idle. The clock rises and
        # falls once a cycle, so the cycle's energy is the table's rise plus its fall.
        energies, names = [], []
        for enabled in (True, False):
            def state(pin):
                if pin in enables:
                    return enabled
                return self.activity_of(pin)[1] > 0.5

            chosen = [(when, rise + fall) for when, rise, fall in self.tables(clock)
                      if when is None or holds(parse_when(when), state)]
            if enabled and not any(when for when, _ in chosen):
                fail(f"{self.liberty_path}: no internal power table on {self.cell} {clock} for the {access} "
                     f"({' & '.join(enables)} high, {idle} {'high' if state(idle) else 'low'})")
            energies.append(sum(energy for _, energy in chosen))
            names.append(", ".join(label(when) for when, _ in chosen))
        return energies, names[0]

    # Internal power of one pin as the timer forms it
    def sign_off_internal(self, pin, duties=None):
        # Each table's energy is averaged over rise and fall and taken at every transition of the pin,
        # in the share of time that its condition holds, every literal of it independent of the rest.
        duties = duties or {}
        density = self.activity_of(pin)[0]
        total = 0.0
        for when, rise, fall in self.tables(pin):
            chance = 1.0
            if when:
                chance = probability(parse_when(when), lambda name: duties.get(name, self.activity_of(name)[1]))
            total += (rise + fall) / 2 * density * chance
        return total

    def evaluate(self, period):
        clocks = [clock for clock, _, _ in PORTS.values()]
        for clock in clocks:
            density = self.activity_of(clock)[0]
            if abs(density * period / 2 - 1) > 1e-3:
                fail(f"{self.instance}.{clock} toggles {density:.6g} times a second, not twice per "
                     f"{period * 1e9:g} ns")

        self.duty, self.energy, self.idle_energy, self.table, self.slope = {}, {}, {}, {}, {}
        for access, (clock, enables, idle) in PORTS.items():
            self.duty[access] = self.enable_duty(enables, idle)
            (self.energy[access], self.idle_energy[access]), self.table[access] = \
                self.access_energies(access, clock, enables, idle)

            # Saved access in sign-off's measure, the slope of the clock term in the one net's duty
            duty, step = self.duty[access], 1e-3
            higher = self.sign_off_internal(clock, {pin: duty + step for pin in enables})
            lower = self.sign_off_internal(clock, {pin: duty - step for pin in enables})
            self.slope[access] = (higher - lower) / (2 * step) * period

        self.estimate = self.leakage + sum((self.duty[access] * self.energy[access] +
                                            (1 - self.duty[access]) * self.idle_energy[access]) / period
                                           for access in PORTS)
        self.clock = sum(self.sign_off_internal(clock) for clock in clocks)
        self.other_pins = sum(self.sign_off_internal(pin) for pin in self.pins if pin not in clocks)
        self.model = self.clock + self.other_pins + self.leakage + self.reported["switching_w"]


def main():
    parser = argparse.ArgumentParser(description="Estimates the SRAMs' workload power from the access count "
                                     "(enable duty times the Liberty's access energy) and sets it beside "
                                     "sign-off's figure and sign-off's own way of forming it.")
    parser.add_argument("--run", required=True, help="sign-off output folder of the database")
    parser.add_argument("--activity", help="activity file (default RUN/activity/activity.tcl)")
    parser.add_argument("--instances", help="per-instance power (default RUN/power/instances.tsv)")
    parser.add_argument("--liberty", nargs="+", metavar="FILE",
                        help="SRAM Liberty (default macro*.lib beside the instances, "
                        "else the PDK's typical corner)")
    parser.add_argument("--period", type=float, default=7.5, help="clock period in ns (7.5)")
    parser.add_argument("--each", action="store_true", help="also list every macro instance")
    arguments = parser.parse_args()

    activity_path = arguments.activity or os.path.join(arguments.run, "activity", "activity.tcl")
    instances_path = arguments.instances or os.path.join(arguments.run, "power", "instances.tsv")
    period = arguments.period * 1e-9
    if not period > 0:
        fail("the clock period must be positive")
    reports = read_instances(instances_path)
    activity = read_activity(activity_path)

    # Liberty that sign-off read, else the kit's
    cell_names = sorted({cell for cell, _ in reports.values()})
    liberty_paths = arguments.liberty or sorted(glob.glob(os.path.join(os.path.dirname(instances_path),
                                                                       "macro*.lib")))
    if not liberty_paths:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
        liberty_paths = [os.path.join(kit, f"{cell}_typ_1p20V_25C.lib") for cell in cell_names]
    libraries = [(path, read_liberty(path)) for path in liberty_paths]
    cells = {}
    for cell in cell_names:
        holders = [(path, library) for path, library in libraries
                   if any(group.arguments == [cell] for group in library.find("cell"))]
        if len(holders) != 1:
            fail(f"{len(holders)} of the Liberty files {', '.join(liberty_paths)} hold the cell {cell}, not one")
        cells[cell] = (holders[0][0], *liberty_cell(*holders[0], cell))

    macros = []
    for instance, (cell, reported) in sorted(reports.items()):
        macro = Macro(instance, cell, reported, cells[cell], activity, activity_path)
        macro.evaluate(period)
        macros.append(macro)

    # Rows by macro kind
    kinds = sorted(cell_names, key=lambda cell: -sum(macro.cell == cell for macro in macros))
    groups = [(re.sub(r"RM_IHPSG13_2P_(\w+?)_c\d.*", r"\1", cell),
               [macro for macro in macros if macro.cell == cell]) for cell in kinds]
    groups.append(("total", macros))
    listed = [(macro.instance, [macro]) for macro in macros] if arguments.each else []

    def mean(members, value):
        return sum(map(value, members)) / len(members)

    def total(members, value):
        return math.fsum(map(value, members))

    print(f"{activity_path}, {len(macros)} macros, {arguments.period:g} ns")
    print()
    lines = []
    for name, members in listed + groups:
        one_kind = len({macro.cell for macro in members}) == 1
        lines.append([name, f"{len(members)}",
                      f"{mean(members, lambda macro: macro.duty['write']):.4f}",
                      f"{mean(members, lambda macro: macro.duty['read']):.4f}",
                      f"{members[0].energy['write'] * 1e12:.2f}" if one_kind else "",
                      f"{members[0].energy['read'] * 1e12:.2f}" if one_kind else "",
                      f"{total(members, lambda macro: macro.leakage) * 1e6:.2f}",
                      f"{total(members, lambda macro: macro.estimate) * 1e3:.2f}",
                      f"{total(members, lambda macro: macro.model) * 1e3:.2f}",
                      f"{total(members, lambda macro: macro.reported['total_w']) * 1e3:.2f}"])
    print(table(["macro", "count", "writes/cycle", "reads/cycle", "write pJ", "read pJ", "leakage uW",
                 "access count mW", "sign-off model mW", "sign-off mW"], lines))
    print()

    parts = [("clock pins, enables independent", lambda macro: macro.clock),
             ("other pins' internal power", lambda macro: macro.other_pins),
             ("leakage", lambda macro: macro.leakage),
             ("switching, as sign-off reports it", lambda macro: macro.reported["switching_w"]),
             ("sign-off model", lambda macro: macro.model),
             ("sign-off", lambda macro: macro.reported["total_w"])]
    print(table(["sign-off's figure, mW"] + [name for name, _ in groups],
                [[part] + [f"{total(members, value) * 1e3:.3f}" for _, members in groups]
                 for part, value in parts]))
    print()

    print(table(["saved access, pJ", "Liberty", "sign-off"],
                [[f"{name} {access}", f"{members[0].energy[access] * 1e12:.2f}",
                  f"{mean(members, lambda macro: macro.slope[access]) * 1e12:.2f}"]
                 for name, members in groups[:-1] for access in PORTS]))
    print()
    for cell in kinds:
        macro = next(macro for macro in macros if macro.cell == cell)
        print(f"{cell}: write table '{macro.table['write']}', read table '{macro.table['read']}' "
              f"in {macro.liberty_path}")


if __name__ == "__main__":
    main()
