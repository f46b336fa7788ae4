#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slack.py : worst port slack by interface from sign-off
# ----------------------------------------------------------------------------
"""Reads the endpoint slacks that a sign-off run wrote for function mode
(timing/func/CORNER/sta.tsv) and prints the worst setup slack at the slow
corner and the worst hold slack at the fast corner of the paths from and to
each interface's ports."""

import argparse
import pathlib
import sys

INTERFACES = {
    "cpu": ("cpu_",),
    "dma": ("dma_",),
    "sdram": ("sdram_",),
    "flash": ("flash_",),
    "bridge": ("bridge_",),
    "register": ("cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata", "cfg_error"),
}
CHECKS = {"setup": "max", "hold": "min"}


def interface_of(name):
    for interface, prefixes in INTERFACES.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            return interface
    return None


def worst_slacks(path, delay):
    worst = {}
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) != 7:
            sys.exit(f"{path}: unreadable slack row: {line}")
        rows += 1
        kind, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
        if kind.startswith("output"):
            key = (interface_of(endpoint), "output")
        elif "/" not in startpoint:
            key = (interface_of(startpoint), "input")
        else:
            continue
        if key[0] is None:
            continue
        worst[key] = min(slack, worst.get(key, slack))
    if rows == 0:
        sys.exit(f"{path}: no {delay} slack rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=SIGNOFF_FOLDER, one column each")
    arguments = parser.parse_args()

    columns = []
    for run in arguments.runs:
        name, folder = run.split("=", 1)
        timing = pathlib.Path(folder) / "timing" / "func"
        setup = worst_slacks(timing / "slow_1p08V_125C" / "sta.tsv", CHECKS["setup"])
        hold = worst_slacks(timing / "fast_1p32V_m40C" / "sta.tsv", CHECKS["hold"])
        columns.append((name, setup, hold))

    header = f"{'interface':<10} {'direction':<10}" + "".join(
        f" {name + ' setup':>14} {name + ' hold':>14}" for name, _, _ in columns)
    print(header)
    for interface in INTERFACES:
        for direction in ("input", "output"):
            key = (interface, direction)
            cells = ""
            for _, setup, hold in columns:
                if key not in setup or key not in hold:
                    sys.exit(f"no {direction} paths of {interface} in a run")
                cells += f" {setup[key]:>+14.3f} {hold[key]:>+14.3f}"
            print(f"{interface:<10} {direction:<10}{cells}")


if __name__ == "__main__":
    main()
