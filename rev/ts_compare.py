#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ts_compare.py : stamp placements side by side at global route
# ----------------------------------------------------------------------------
"""Prints the global-route figures of each stamp placement in a column of
its own, with the outcome of its route stage. Each argument is NAME=FOLDER,
the build folder of one placement."""

import argparse
import pathlib
import re
import sys

FIGURES = [
    ("overflow edges", "overflow edges, first global route"),
    ("setup, all endpoints (ns)", "setup, all endpoints (ns)"),
    ("grant loop (ns)", "grant loop (ns)"),
    ("stamp read (ns)", "stamp read (ns)"),
    ("stamp formation (ns)", "stamp formation (ns)"),
    ("offer into allocator (ns)", "offer into allocator (ns)"),
]
FIGURE_ROW = re.compile(r"^(\S.*?)\s{2,}(-?[0-9]+(?:\.[0-9]+)?)(?:\s|$)")
STOP = re.compile(r"(\d+) gcell edges overflow (at the final global route|after repair on the final routes)")
FINAL = re.compile(r"^overflow edges, final\s+(\d+)\s*$", re.MULTILINE)


def read_text(path):
    if not path.is_file():
        sys.exit(f"{path}: missing")
    return path.read_text()


def route_figures(folder):
    path = folder / "compare" / "route_figures.rpt"
    values = {}
    for line in read_text(path).splitlines():
        match = FIGURE_ROW.match(line)
        if match:
            values[match.group(1)] = match.group(2)
    column = {}
    for name, label in FIGURES:
        if name not in values:
            sys.exit(f"{path}: no figure '{name}'")
        value = values[name]
        column[label] = f"{float(value):+.3f}" if "(ns)" in name else value
    return column


# A route stage stopped by overflow names the edges in its error. One that
# ran to the end lists them in its timing report.
def route_stage(folder):
    log = folder / "flow" / "logs" / "5_route.log"
    stop = STOP.search(read_text(log))
    if stop:
        outcome = "stopped on overflow" if stop.group(2).startswith("at") else "stopped on overflow after repair"
        return {"overflow edges, final global route": stop.group(1), "route stage": outcome}
    timing = folder / "flow" / "reports" / "route_timing.rpt"
    final = FINAL.search(read_text(timing))
    if not final:
        sys.exit(f"{timing}: no final overflow")
    return {"overflow edges, final global route": final.group(1), "route stage": "complete"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placements", nargs="+", metavar="NAME=FOLDER")
    parser.add_argument("--title", default="Stamp placements at global route, slow corner")
    arguments = parser.parse_args()

    columns = []
    for placement in arguments.placements:
        name, separator, folder = placement.partition("=")
        if not separator:
            sys.exit(f"{placement}: expected NAME=FOLDER")
        folder = pathlib.Path(folder)
        column = route_figures(folder)
        column.update(route_stage(folder))
        columns.append((name, column))

    labels = [label for _, label in FIGURES] + ["overflow edges, final global route", "route stage"]
    label_width = max(len(label) for label in labels + ["figure"])
    widths = [max([len(name)] + [len(column[label]) for label in labels]) for name, column in columns]

    print(arguments.title)
    print()
    print("  ".join([f"{'figure':<{label_width}}"] + [f"{name:>{width}}" for (name, _), width in zip(columns, widths)]))
    for label in labels:
        cells = [f"{column[label]:>{width}}" for (_, column), width in zip(columns, widths)]
        print("  ".join([f"{label:<{label_width}}"] + cells))


if __name__ == "__main__":
    main()
