#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : trace the scan chains of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate|inv)")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_")
GATE_CELL = re.compile(r"sg13g2_slgcp_")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    drivers = {}
    flops = set()
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        instance = (cell, net_name(name), pins)
        if SCAN_FLOP.match(cell):
            flops.add(instance[1])
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = instance
    return drivers, flops


# Walk back through buffers and inverters to the next cell of interest
def source(drivers, net):
    inversions = 0
    while net in drivers and PASS_CELLS.match(drivers[net][0]):
        cell, _, pins = drivers[net]
        if "inv" in cell:
            inversions += 1
        net = pins["A"]
    return net, drivers.get(net), inversions


def clock_port(drivers, net):
    while True:
        net, driver, _ = source(drivers, net)
        if driver is None:
            return net
        if not GATE_CELL.match(driver[0]):
            return "?" + driver[1]
        net = driver[2]["CLK"]


def trace(drivers, chain):
    flops = []
    clocks = set()
    inversions = 0
    net = "scan_out[%d]" % chain
    while True:
        net, driver, steps = source(drivers, net)
        inversions += steps
        if driver is None or not SCAN_FLOP.match(driver[0]):
            break
        flops.append(driver[1])
        clocks.add(clock_port(drivers, driver[2]["CLK"]))
        if len(flops) > len(drivers):
            sys.exit("chain %d: loop at %s" % (chain, driver[1]))
        net = driver[2]["SCD"]
    return {"start": net, "flops": flops[::-1], "clocks": sorted(clocks), "inversions": inversions}


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="chain report of the layout to compare with")
    parser.add_argument("--plusargs", help="file of +scan_length_N plusargs to write")
    options = parser.parse_args()

    drivers, all_flops = read_netlist(options.netlist)
    stitched = set()
    report = read_report(options.report) if options.report else {}
    errors = []

    print("chain  clock      flops  report  start")
    lines = []
    for chain in range(options.chains):
        result = trace(drivers, chain)
        length = len(result["flops"])
        clock = ",".join(result["clocks"]) or "-"
        print("%-6d %-10s %5d  %6s  %s" % (chain, clock, length, report.get(chain, "-"), result["start"]))
        lines.append("+scan_length_%d=%d" % (chain, length))
        repeated = stitched.intersection(result["flops"])
        stitched.update(result["flops"])

        # Checks on the chain
        if result["start"] != "scan_in[%d]" % chain:
            errors.append("chain %d starts at %s, not at scan_in[%d]" % (chain, result["start"], chain))
        if len(result["clocks"]) != 1:
            errors.append("chain %d has clocks %s" % (chain, clock))
        if result["inversions"] % 2:
            errors.append("chain %d inverts" % chain)
        if length == 0:
            errors.append("chain %d has no flop" % chain)
        if repeated:
            errors.append("chain %d shares %d flops with another chain" % (chain, len(repeated)))
        if options.report and report.get(chain) != length:
            errors.append("chain %d has %d flops, the report says %s" % (chain, length, report.get(chain)))

    print("scan flops %d, on chains %d" % (len(all_flops), len(stitched)))
    if stitched != all_flops:
        errors.append("%d scan flops are on no chain" % len(all_flops - stitched))

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    for error in errors:
        print("ERROR: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
