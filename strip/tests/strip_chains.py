#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_chains.py : trace the strip's scan chains through both levels
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests"))
from scan_chains import SCAN_FLOP, clock_port, read_netlist, read_report, source, trace  # noqa: E402

BLOCK_INSTANCE = "u_router"
CHAINS = 8
CLOCK_OF_CHAIN = ["clk"] * 7 + ["cfg_clk"]
PARTNERS_OF_CHAIN = [("u_link_",)] * 7 + [("u_cfg.",)]
SYNC_FIRST = re.compile(r"\.u_rst_sync\.stage1_q\b")


# ============================================================================
# Pins of the block instance in the top's netlist
# ============================================================================

def declared_widths(text):
    widths = {}
    for match in re.finditer(r"^\s*(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            widths[name.strip()] = int(match.group(1)) - int(match.group(2)) + 1
    return widths


def expand(expression, width, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{}").split(",")]
        bits = []
        for part in parts:
            bits.extend(expand(part, widths.get(part.lstrip("\\").strip(), 1), widths)[::-1])
        return bits[::-1]
    name = expression.lstrip("\\").strip()
    if width > 1 and widths.get(name, 1) == width:
        return ["%s[%d]" % (name, bit) for bit in range(width)]
    if width != 1:
        sys.exit("cannot split '%s' into %d bits" % (expression, width))
    return [name]


def block_pins(path):
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"\bnoc_router\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", text, re.S)
    if len(found) != 1:
        sys.exit("%s: %d instances of noc_router, not one" % (path, len(found)))
    name, body = found[0]
    if name.strip().lstrip("\\") != BLOCK_INSTANCE:
        sys.exit("%s: the block instance is %s, not %s" % (path, name.strip(), BLOCK_INSTANCE))
    widths = declared_widths(text)
    pins = {}
    for pin, expression in re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", body):
        pin = pin.lstrip("\\").strip()
        bit = re.match(r"(\w+)\[(\d+)\]$", pin)
        if bit:
            pins[pin] = expand(expression, 1, widths)[0]
        elif pin in ("scan_in", "scan_out"):
            for index, net in enumerate(expand(expression, CHAINS, widths)):
                pins["%s[%d]" % (pin, index)] = net
        else:
            pins[pin] = expression
    for chain in range(CHAINS):
        for pin in ("scan_in[%d]" % chain, "scan_out[%d]" % chain):
            if not pins.get(pin):
                sys.exit("%s: block pin %s is not connected" % (path, pin))
    return pins


# ============================================================================
# Partner part of a chain
# ============================================================================

# Walks from the block's scan_in pin back through the partner flops to a port
def trace_top(drivers, net):
    flops = []
    clocks = set()
    inversions = 0
    while True:
        net, driver, steps = source(drivers, net)
        inversions += steps
        if driver is None or not SCAN_FLOP.match(driver[0]):
            break
        flops.append(driver[1])
        clocks.add(clock_port(drivers, driver[2]["CLK"]))
        if len(flops) > len(drivers):
            sys.exit("loop at %s" % driver[1])
        net = driver[2]["SCD"]
    return {"start": net, "driver": driver, "flops": flops[::-1], "clocks": clocks, "inversions": inversions}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the strip's netlist")
    parser.add_argument("block", help="the block's routed netlist")
    parser.add_argument("--report", help="chain report of the strip's layout")
    parser.add_argument("--plusargs", help="file of +scan_length_N plusargs to write")
    options = parser.parse_args()

    top_drivers, top_flops = read_netlist(options.top)
    block_drivers, block_flops = read_netlist(options.block)
    pins = block_pins(options.top)
    errors = []
    report = {}
    if options.report:
        if os.path.isfile(options.report):
            report = read_report(options.report)
        else:
            errors.append("no chain report %s" % options.report)
    stitched = set()
    block_stitched = set()
    lines = []

    print("chain  clock      partner  block  total  report  start")
    for chain in range(CHAINS):
        top = trace_top(top_drivers, pins["scan_in[%d]" % chain])
        block = trace(block_drivers, chain)
        block_stitched.update(block["flops"])
        partner = len(top["flops"])
        length = partner + len(block["flops"])
        clocks = top["clocks"] | set(block["clocks"])
        clock = ",".join(sorted(clocks)) or "-"
        print("%-6d %-10s %7d  %5d  %5d  %6s  %s" % (chain, clock, partner, len(block["flops"]), length,
                                                     report.get(chain, "-"), top["start"]))
        lines.append("+scan_length_%d=%d" % (chain, length))

        # Partner flops, ahead of the block's chain
        if top["start"] != "scan_in[%d]" % chain:
            errors.append("chain %d starts at %s, not at scan_in[%d]" % (chain, top["start"], chain))
        if partner == 0:
            errors.append("chain %d has no partner flop" % chain)
        strangers = [flop for flop in top["flops"] if not flop.startswith(PARTNERS_OF_CHAIN[chain])]
        if strangers:
            errors.append("chain %d holds %d flops of another partner, first %s" % (chain, len(strangers), strangers[0]))
        if top["flops"] and SYNC_FIRST.search(top["flops"][-1]):
            errors.append("chain %d leaves the top on a synchroniser's first stage %s" % (chain, top["flops"][-1]))
        repeated = stitched.intersection(top["flops"])
        stitched.update(top["flops"])
        if repeated:
            errors.append("chain %d shares %d flops with another chain" % (chain, len(repeated)))

        # Block's chain and the way out
        if block["start"] != "scan_in[%d]" % chain:
            errors.append("block chain %d starts at %s" % (chain, block["start"]))
        out_net, out_driver, out_steps = source(top_drivers, "scan_out[%d]" % chain)
        if out_driver is not None or out_net != pins["scan_out[%d]" % chain]:
            errors.append("scan_out[%d] is not driven by the block's scan_out[%d]" % (chain, chain))
        if clocks != {CLOCK_OF_CHAIN[chain]}:
            errors.append("chain %d has clocks %s, not %s" % (chain, clock, CLOCK_OF_CHAIN[chain]))
        if (top["inversions"] + block["inversions"] + out_steps) % 2:
            errors.append("chain %d inverts" % chain)
        if options.report and report.get(chain) != partner:
            errors.append("chain %d has %d partner flops, the report says %s" % (chain, partner, report.get(chain)))

    print("top scan flops %d, on chains %d; block scan flops %d, on chains %d"
          % (len(top_flops), len(stitched), len(block_flops), len(block_stitched)))
    if stitched != top_flops:
        errors.append("%d top scan flops are on no chain" % len(top_flops - stitched))
    if block_stitched != block_flops:
        errors.append("%d block scan flops are on no chain" % len(block_flops - block_stitched))
    if options.report and sorted(report) != list(range(CHAINS)):
        errors.append("the report lists chains %s" % sorted(report))

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    for error in errors:
        print("ERROR: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
