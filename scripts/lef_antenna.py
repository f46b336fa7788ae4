#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_antenna.py : check antenna areas of the abstract's pins
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"lef_antenna: FAIL {message}")
    sys.exit(1)


def lef_pins(path):
    """{macro: {pin: {"direction", "use", "gate", "diff"}}}, areas summed over layers"""
    macros = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = macro.setdefault(words[1], {"direction": "", "use": "SIGNAL", "gate": 0.0, "diff": 0.0})
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro:
                pin = None
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "ANTENNAGATEAREA":
                pin["gate"] += float(words[1])
            elif words[0] == "ANTENNADIFFAREA":
                pin["diff"] += float(words[1])
    return macros


def def_port_nets(path):
    """Masters of the components and, for each port, the cell pins of its net"""
    masters = {}
    ports = {}
    section = None
    statement = ""
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = line
            else:
                statement += line
            if not statement.rstrip().endswith(";"):
                if section == "NETS" and "+" in words:
                    statement = statement.split(" + ")[0] + " ;"
                else:
                    continue
            fields = statement.split()
            statement = ""
            if section == "COMPONENTS":
                masters[fields[1]] = fields[2]
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(fields).split(" + ")[0])
            names = [pin for inst, pin in connections if inst == "PIN"]
            cells = [(inst, pin) for inst, pin in connections if inst != "PIN"]
            for name in names:
                ports[name] = cells
    return masters, ports


def main():
    parser = argparse.ArgumentParser(description="antenna areas of an abstract against its routed DEF")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF of the block")
    parser.add_argument("--cells", nargs="+", required=True, help="LEF files of the cells and memories")
    parser.add_argument("--report", required=True, help="table of every pin")
    parser.add_argument("--tolerance", type=float, default=1e-3, help="um2")
    arguments = parser.parse_args()

    abstract = lef_pins(arguments.lef)
    if len(abstract) != 1:
        fail(f"{arguments.lef} holds {len(abstract)} macros, expected one")
    block, pins = next(iter(abstract.items()))

    cells = {}
    for path in arguments.cells:
        cells.update(lef_pins(path))
    masters, ports = def_port_nets(arguments.design)
    if not masters or not ports:
        fail(f"no components or no port nets read from {arguments.design}")

    # Expected areas from the cells that each port net reaches
    rows = []
    faults = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports:
            faults.append(f"{name}: no net in the DEF")
            continue
        gate = diff = 0.0
        for instance, terminal in ports[name]:
            master = masters.get(instance)
            if master not in cells or terminal not in cells[master]:
                faults.append(f"{name}: {instance}/{terminal} ({master}) not in the cell LEFs")
                continue
            gate += cells[master][terminal]["gate"]
            diff += cells[master][terminal]["diff"]
        state = "ok"
        if abs(pin["gate"] - gate) > arguments.tolerance or abs(pin["diff"] - diff) > arguments.tolerance:
            state = "FAIL"
            faults.append(f"{name}: LEF gate {pin['gate']:.4f} diff {pin['diff']:.4f}, "
                          f"nets give gate {gate:.4f} diff {diff:.4f}")
        rows.append((name, pin["direction"], len(ports[name]), pin["gate"], gate, pin["diff"], diff, state))

    with open(arguments.report, "w") as report:
        report.write(f"{'pin':<24} {'dir':<7} {'loads':>5} {'gate LEF':>9} {'gate net':>9} "
                     f"{'diff LEF':>9} {'diff net':>9}  state\n")
        for row in rows:
            report.write(f"{row[0]:<24} {row[1]:<7} {row[2]:>5} {row[3]:9.4f} {row[4]:9.4f} "
                         f"{row[5]:9.4f} {row[6]:9.4f}  {row[7]}\n")
        counted = {direction: sum(1 for row in rows if row[1] == direction) for direction in ("INPUT", "OUTPUT")}
        with_gate = sum(1 for row in rows if row[3] > 0)
        with_diff = sum(1 for row in rows if row[5] > 0)
        report.write(f"\n{block}: {counted['INPUT']} inputs, {counted['OUTPUT']} outputs, "
                     f"{with_gate} pins with gate area, {with_diff} with diffusion area, "
                     f"{len(faults)} faults\n")

    for fault in faults[:20]:
        print(f"lef_antenna: {fault}")
    if faults:
        fail(f"{len(faults)} pins of {block} disagree with the routed nets")
    print(f"lef_antenna: PASS {len(rows)} signal pins of {block} agree with the routed nets")


if __name__ == "__main__":
    main()
