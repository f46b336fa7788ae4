#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_sum.py : block drop plus top drop at the router's feed points
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

RAILS = ["VDD", "VSS"]
SUM_LIMIT_MV = 36.0
TOP_LIMIT_MV = {"VDD": 35.3, "VSS": 35.2}


class Missing(Exception):
    pass


def supply_volts(log):
    """Supply of a rail from sign-off's drop log of that net."""
    if not log.exists():
        raise Missing(f"no {log}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.M)
    if not match:
        raise Missing(f"{log} gives no supply voltage")
    return float(match.group(1))


def reported_drop(log):
    match = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", log.read_text(), re.M)
    if not match:
        raise Missing(f"{log} gives no worst drop")
    return float(match.group(1))


def voltages(path):
    """Rows of a NET.voltage.csv: instance, layer, x, y and volts."""
    if not path.exists():
        raise Missing(f"no {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if reader.fieldnames != expected:
            raise Missing(f"{path} has columns {reader.fieldnames}, not {expected}")
        for row in reader:
            rows.append((row["Instance"], row["Layer"], float(row["X location"]),
                         float(row["Y location"]), float(row["Voltage"])))
    if not rows:
        raise Missing(f"{path} holds no node")
    return rows


def drop_mv(rail, supply, volts):
    return (supply - volts if rail == "VDD" else volts - supply) * 1000.0


def block_drop(folder, rail):
    supply = supply_volts(folder / f"{rail}.log")
    rows = voltages(folder / f"{rail}.voltage.csv")
    worst = max(rows, key=lambda row: drop_mv(rail, supply, row[4]))
    value = drop_mv(rail, supply, worst[4])

    # The log's worst drop, to three digits, confirms the columns as read
    logged = reported_drop(folder / f"{rail}.log") * 1000.0
    if abs(logged - value) > max(0.006 * abs(logged), 0.001):
        raise Missing(f"{rail}: {value:.4f} mV from the csv against {logged:.4f} mV in the log")
    return value, worst


def def_units(text, path):
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise Missing(f"{path} gives no units")
    return float(match.group(1))


def block_origin(path):
    """Lower left of the block's die, the origin of its abstract."""
    if not path.exists():
        raise Missing(f"no {path}")
    with open(path) as handle:
        head = handle.read(20000)
    units = def_units(head, path)
    match = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head, re.M)
    if not match:
        raise Missing(f"{path} gives no die area")
    return float(match.group(1)) / units, float(match.group(2)) / units


def placement(path, instance):
    """Where the top places the block, in um; only the upright orientation."""
    if not path.exists():
        raise Missing(f"no {path}")
    text = path.read_text()
    units = def_units(text, path)
    pattern = rf"^\s*-\s+{re.escape(instance)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)"
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{path} does not place {instance}")
    if match.group(3) != "N":
        raise Missing(f"{instance} is placed {match.group(3)}, and only N is read here")
    return float(match.group(1)) / units, float(match.group(2)) / units


def feed_points(path):
    if not path.exists():
        raise Missing(f"no {path}")
    with open(path, "rb") as handle:
        power = tomllib.load(handle)
    sources = power.get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        listed = sources.get(rail)
        if not listed:
            raise Missing(f"{path} lists no feed point of {rail}")
        points[rail] = [(layer, float(x), float(y)) for layer, x, y in listed]
    return points


def top_drop(folder, rail, points, offset, instance, tolerance):
    """Worst top drop at the feed points, where it was read, and how."""
    supply = supply_volts(folder / f"{rail}.log")
    rows = voltages(folder / f"{rail}.voltage.csv")
    pattern = re.compile(rf"{re.escape(instance)}(_\d+)?$")
    nodes = [row for row in rows if pattern.match(row[0])]
    if not nodes:
        raise Missing(f"the top's {rail}.voltage.csv has no node of {instance}")

    # A run that gives the block as one node reads no feed point. The worst
    # drop of the whole rail then stands for them, with the block's node, and
    # the table says so.
    if len(nodes) == 1:
        worst = max(rows, key=lambda row: drop_mv(rail, supply, row[4]))
        logged = reported_drop(folder / f"{rail}.log") * 1000.0
        value = max(drop_mv(rail, supply, worst[4]), drop_mv(rail, supply, nodes[0][4]), logged)
        note = (f"{rail}: the top's run gives {instance} as one node ({drop_mv(rail, supply, nodes[0][4]):.3f} mV), "
                f"so the rail's worst, {value:.3f} mV at {worst[0]}, stands for all {len(points)} feed points")
        return value, len(points), note

    # Nodes by 10 um bins, to find the nearest to each feed point quickly
    bins = {}
    for node in nodes:
        bins.setdefault((int(node[2] // 10), int(node[3] // 10)), []).append(node)
    matched = []
    unmatched = []
    for layer, x, y in points:
        at = (x + offset[0], y + offset[1])
        near = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near += bins.get((int(at[0] // 10) + dx, int(at[1] // 10) + dy), [])
        best = min(near, key=lambda node: math.dist(at, node[2:4]), default=None)
        if best is None or math.dist(at, best[2:4]) > tolerance:
            unmatched.append(at)
            continue
        matched.append((drop_mv(rail, supply, best[4]), at, math.dist(at, best[2:4])))
    if unmatched:
        listed = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in unmatched[:5])
        raise Missing(f"{rail}: {len(unmatched)} of {len(points)} feed points have no node of {instance} "
                      f"within {tolerance} um, such as {listed}")
    value, at, _ = max(matched)
    note = (f"{rail}: top worst at feed point ({at[0]:.2f}, {at[1]:.2f}); "
            f"every feed point within {max(item[2] for item in matched):.2f} um of a node")
    return value, len(matched), note


def main():
    parser = argparse.ArgumentParser(description="block drop plus the top's drop at the router's feed points")
    parser.add_argument("--block", type=Path, required=True, help="the block's sign-off ir folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off ir folder")
    parser.add_argument("--feeds", type=Path, required=True, help="the block's power file with its feed points")
    parser.add_argument("--top-def", type=Path, default=Path("build/noc_strip/flow/6_final.def"))
    parser.add_argument("--block-def", type=Path, default=Path("build/noc_router/flow/6_final.def"))
    parser.add_argument("--instance", default="u_router")
    parser.add_argument("--tolerance", type=float, default=5.0, help="um from a feed point to its node")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        points = feed_points(arguments.feeds)
        origin = block_origin(arguments.block_def)
        where = placement(arguments.top_def, arguments.instance)
        offset = (where[0] - origin[0], where[1] - origin[1])
        lines.append(f"{arguments.instance} placed at ({where[0]:.3f}, {where[1]:.3f}) um, upright")
        lines.append("")
        header = f"{'rail':<6}{'feeds':>7}{'block mV':>10}{'top mV':>9}{'sum mV':>9}{'limit':>8}" \
                 f"{'top limit':>11}  result"
        rule = "=" * len(header)
        table = [rule, header, rule]
        notes = []
        for rail in RAILS:
            block, block_node = block_drop(arguments.block, rail)
            top, count, note = top_drop(arguments.top, rail, points[rail], offset,
                                        arguments.instance, arguments.tolerance)
            total = block + top
            verdict = "pass"
            if total > SUM_LIMIT_MV:
                failures.append(f"{rail}: {block:.3f} + {top:.3f} = {total:.3f} mV, above {SUM_LIMIT_MV} mV")
                verdict = "FAIL"
            if top > TOP_LIMIT_MV[rail]:
                failures.append(f"{rail}: the top's {top:.3f} mV at a feed point is above {TOP_LIMIT_MV[rail]} mV")
                verdict = "FAIL"
            table.append(f"{rail:<6}{count:>7}{block:>10.3f}{top:>9.3f}{total:>9.3f}{SUM_LIMIT_MV:>8.1f}"
                         f"{TOP_LIMIT_MV[rail]:>11.1f}  {verdict}")
            notes.append(f"{rail}: block worst at {block_node[0]} ({block_node[2]:.2f}, {block_node[3]:.2f})")
            notes.append(note)
        table.append(rule)
        lines += table + [""] + notes
    except (Missing, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    verdict = "FAIL" if failures else "PASS"
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"drop sum {verdict}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
