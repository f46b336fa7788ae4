#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_table.py : views against flat timing, and clock balance
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
KINDS = ["liberty", "flat"]

# Liberty slack less flat slack, in ps
BAND_LOW_PS = -50.0
BAND_HIGH_PS = 10.0

CLOCK_BAND_PS = 100.0
PORT_REGISTERS = {"clk": 808, "cfg_clk": 67}

PORTS = ["cpu", "dma", "sdram", "flash", "bridge"]
INTERFACES = []
for port in PORTS:
    INTERFACES += [f"{port}_rx", f"{port}_tx", f"{port}_rx_credit", f"{port}_tx_credit"]
INTERFACES += ["cfg_request", "cfg_response"]


def partner(interface):
    """Instance prefix of the interface's partner."""
    if interface.startswith("cfg_"):
        return "u_cfg"
    return "u_link_" + interface.split("_")[0]


def towards_router(interface):
    return interface.endswith(("_rx", "_tx_credit", "_request"))


# ============================================================================
# Uncertainty of the limits
# ============================================================================

def uncertainty(limits_file, mode):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    bound = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for name in names:
            if name not in bound and "uncertainty_ns" in entry:
                bound[name] = entry["uncertainty_ns"]
    for clock in ("clk", "cfg_clk"):
        matched = [value for name, value in bound.items() if fnmatch.fnmatchcase(clock, name)]
        if not matched:
            sys.exit(f"FAIL no uncertainty for {clock} in mode {mode} in {limits_file}")
        hold, setup = matched[0]
        print(f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]")
        print(f"set_clock_uncertainty -hold  {hold} [get_clocks {clock}]")


# ============================================================================
# Session facts
# ============================================================================

class Session:
    def __init__(self, path):
        self.path = path
        self.rows = {}
        self.clocks = {}
        self.annotation = None
        self.parasitics = []
        self.inputs = {}
        self.complete = False
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            kind = fields[0]
            if kind == "interface":
                name, check, pins, slack, start, end = fields[1:7]
                self.rows[(name, check)] = {
                    "pins": int(pins), "slack": None if slack == "missing" else float(slack),
                    "start": start, "end": end}
            elif kind == "clock":
                group, clock, count, mean = fields[1:5]
                self.clocks[(group, clock)] = (int(count), None if mean == "-" else float(mean))
            elif kind == "annotation":
                self.annotation = (int(fields[1]), int(fields[2]))
            elif kind == "parasitics":
                self.parasitics = fields[1:]
            elif kind == "input":
                self.inputs[fields[1]] = fields[2]
            elif kind == "end":
                self.complete = True
            elif kind not in ("session", "cells", "carried"):
                raise ValueError(f"{path}: unknown line {line!r}")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


class Listed:
    """Rows of the pending file keyed strip-flat:INTERFACE/CHECK/MODE/CORNER
    (* allowed in each field): band misses that stand as listed misses. A
    row that matches no miss of the run is itself a failure."""

    PREFIX = "strip-flat:"

    def __init__(self, path):
        self.rows = []
        if path is None:
            return
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.strip()
            if not text.startswith(self.PREFIX):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                sys.exit(f"FAIL {path}:{number}: a listed miss without its reason")
            key = parts[0][len(self.PREFIX):]
            if len(key.split("/")) != 4:
                sys.exit(f"FAIL {path}:{number}: key {parts[0]} is not INTERFACE/CHECK/MODE/CORNER")
            self.rows.append([key, parts[1], 0])

    def match(self, item):
        for row in self.rows:
            if all(fnmatch.fnmatchcase(field, pattern)
                   for field, pattern in zip(item.split("/"), row[0].split("/"))):
                row[2] += 1
                return row[0]
        return None

    def unused(self):
        return [row[0] for row in self.rows if row[2] == 0]


def judge(folder, development, pending=None):
    failures = []
    misses = []
    listed = Listed(pending)
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                path = folder / f"{kind}_{mode}_{corner}.tsv"
                if not path.exists():
                    failures.append(f"{kind} {mode} {corner}: no session output ({path.name})")
                    continue
                session = Session(path)
                if not session.complete:
                    failures.append(f"{kind} {mode} {corner}: session output ends early")
                    continue
                sessions[(kind, mode, corner)] = session

    # Parasitic annotation: every loaded driver annotated, boundary nets whole
    for (kind, mode, corner), session in sorted(sessions.items()):
        if session.annotation is None:
            failures.append(f"{kind} {mode} {corner}: no annotation counts")
            continue
        loaded, partial = session.annotation
        top_read = any(item.endswith("@") for item in session.parasitics)
        if not top_read and not development:
            failures.append(f"{kind} {mode} {corner}: the top's parasitics were not read")
        if top_read and (loaded or partial):
            failures.append(f"{kind} {mode} {corner}: {loaded} loaded drivers without parasitics "
                            f"and {partial} with part of their loads")

    # Interfaces
    text = []
    for mode in MODES:
        for corner in CORNERS:
            liberty = sessions.get(("liberty", mode, corner))
            flat = sessions.get(("flat", mode, corner))
            if liberty is None or flat is None:
                continue
            rows = []
            for interface in INTERFACES:
                row = [interface]
                verdict = "pass"
                for check in ("setup", "hold"):
                    pair = [session.rows.get((interface, check)) for session in (liberty, flat)]
                    if None in pair or pair[0]["slack"] is None or pair[1]["slack"] is None:
                        failures.append(f"{mode} {corner} {interface} {check}: no path in "
                                        + " and ".join(kind for kind, item in zip(KINDS, pair)
                                                       if item is None or item["slack"] is None))
                        row += ["..", "..", ".."]
                        verdict = "FAIL"
                        continue
                    if pair[0]["pins"] != pair[1]["pins"]:
                        failures.append(f"{mode} {corner} {interface}: {pair[0]['pins']} router pins "
                                        f"on the view, {pair[1]['pins']} flat")
                        verdict = "FAIL"
                    # The partner end of the worst path must be the interface's own
                    for kind, item in zip(KINDS, pair):
                        point = item["start"] if towards_router(interface) else item["end"]
                        if not re.match(rf"{partner(interface)}[./]", point):
                            failures.append(f"{mode} {corner} {interface} {check} {kind}: worst path "
                                            f"{item['start']} -> {item['end']} is not the partner's")
                            verdict = "FAIL"
                    difference = (pair[0]["slack"] - pair[1]["slack"]) * 1000.0
                    if not BAND_LOW_PS <= difference <= BAND_HIGH_PS:
                        message = (f"{mode} {corner} {interface} {check}: Liberty "
                                   f"{pair[0]['slack']:+.3f} ns, flat {pair[1]['slack']:+.3f} ns, "
                                   f"difference {difference:+.1f} ps outside "
                                   f"[{BAND_LOW_PS:+.0f}, {BAND_HIGH_PS:+.0f}] ps")
                        row_listed = listed.match(f"{interface}/{check}/{mode}/{corner}")
                        if row_listed is None:
                            failures.append(message)
                            verdict = "FAIL"
                        else:
                            misses.append(f"{message} (listed: {row_listed})")
                            if verdict == "pass":
                                verdict = "miss"
                    row += [f"{pair[0]['slack']:+.3f}", f"{pair[1]['slack']:+.3f}", f"{difference:+.1f}"]
                rows.append(row + [verdict])
            text.append(f"Interface slack in mode {mode} at {corner}, Liberty view against flat, in ns "
                        "(difference in ps, Liberty less flat).")
            text.append("")
            header = ["interface", "setup view", "setup flat", "diff ps", "hold view", "hold flat",
                      "diff ps", "result"]
            text += rst_table(header, rows)
            text.append("")

    # Clock balance, from the flat sessions
    clock_rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat = sessions.get(("flat", mode, corner))
            if flat is None:
                continue
            for clock in ("clk", "cfg_clk"):
                partners = flat.clocks.get(("partner", clock))
                ports = flat.clocks.get(("port", clock))
                if partners is None or ports is None or partners[1] is None or ports[1] is None:
                    failures.append(f"{mode} {corner} {clock}: no clock arrival of partner or port registers")
                    continue
                verdict = "pass"
                if ports[0] != PORT_REGISTERS[clock]:
                    failures.append(f"{mode} {corner} {clock}: {ports[0]} port registers, "
                                    f"not {PORT_REGISTERS[clock]}")
                    verdict = "FAIL"
                difference = (partners[1] - ports[1]) * 1000.0
                if abs(difference) > CLOCK_BAND_PS:
                    failures.append(f"{mode} {corner} {clock}: partner registers {difference:+.1f} ps "
                                    f"from the port registers, more than {CLOCK_BAND_PS:.0f} ps")
                    verdict = "FAIL"
                clock_rows.append([mode, corner, clock, partners[0], f"{partners[1]:.3f}", ports[0],
                                   f"{ports[1]:.3f}", f"{difference:+.1f}", verdict])
    text.append("Mean clock arrival of the partner registers and of the router's port registers, "
                "flat, in ns from the top's clock pins.")
    text.append("")
    text += rst_table(["mode", "corner", "clock", "partners", "mean", "port regs", "mean",
                       "diff ps", "result"], clock_rows)
    text.append("")

    # What the slow sessions of function mode read, as a record of the run
    heading = []
    for kind in KINDS:
        session = sessions.get((kind, "func", "slow_1p08V_125C"))
        if session is not None:
            files = [session.inputs.get("top", "?"), session.inputs.get("block", "?")]
            files += [item.rstrip("@").replace("@", " under ") for item in session.parasitics]
            heading.append(f"The {kind} sessions read " + ", ".join(files) + " (slow corner shown).")
    if development:
        heading.append("Development run: sessions without the top's parasitics are accepted.")
    text = heading + [""] + text
    failures += [f"listed miss strip-flat:{key} matches no miss of this run: remove its row"
                 for key in listed.unused()]
    verdict = "FAIL" if failures else ("OPEN" if misses else "PASS")
    text += [f"MISS {miss}" for miss in misses]
    text += [f"FAIL {failure}" for failure in failures]
    text.append(f"flat timing {verdict}: {len(failures)} failures, {len(misses)} listed misses")
    (folder / "flat_timing.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="interface slack of the views against flat timing")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("uncertainty", help="Tcl of the limits' clock uncertainty in one mode")
    first.add_argument("limits")
    first.add_argument("mode")
    second = commands.add_parser("judge", help="tables and verdict from the sessions' facts in a folder")
    second.add_argument("folder", type=Path)
    second.add_argument("--development", action="store_true",
                        help="accept sessions without the top's parasitics")
    second.add_argument("--pending", type=Path,
                        help="pending file whose strip-flat: rows list band misses")
    arguments = parser.parse_args()
    if arguments.command == "uncertainty":
        uncertainty(arguments.limits, arguments.mode)
        return 0
    return judge(arguments.folder, arguments.development, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
