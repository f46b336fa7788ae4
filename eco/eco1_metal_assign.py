#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_metal_assign.py : spare gate choice by estimated slack
# ----------------------------------------------------------------------------

import csv
import os
import re
import sys

eco_dir = os.environ["ECO_OUT"]
output_file = os.environ["OUTPUT"]
estimate_file = os.environ["ESTIMATE"]

# Detour model fitted to the first attempt's routed timing, 30 points: each
# point lost 0.118 ns and 1.30 ps an um of detour (rms error 0.11 ns). The
# placement change's first trial had given 0.21 ns and 0.73 ps an um.
gate_cost = float(os.environ.get("GATE_COST", "0.118"))
wire_cost = float(os.environ.get("WIRE_COST", "0.0013"))

# Sign-off read the base's worst setup path 0.146 ns below the flow session
# that gives the point slacks (+0.635 against +0.781 ns).
signoff_offset = 0.146

# ============================================================================
# Patch points and spares
# ============================================================================

points = {}
with open(os.path.join(eco_dir, "points.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        key = (int(row["port"]), int(row["queue"]))
        point = points.setdefault(key, {
            "function": row["function"], "net": row["net"],
            "driver": (float(row["driver_x"]), float(row["driver_y"])),
            "slack": float(row["driver_slack"]),
            "nonempty": (float(row["nonempty_x"]), float(row["nonempty_y"])),
            "full": (float(row["full_x"]), float(row["full_y"])),
            "loads": [],
        })
        point["loads"].append((float(row["load_x"]), float(row["load_y"])))
        point["slack"] = min(point["slack"], float(row["load_slack"]))
# Loads that move at each point: all of them, or a gate and its folded copies
with open(os.environ["PATCH_POINTS"]) as listing:
    for line in listing:
        fields = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [braced or bare for braced, bare in fields]
        points[(int(words[0]), int(words[1]))]["consumers"] = words[4]
for point in points.values():
    point["alternatives"] = [point]

# A term input of the point's driver, taken at that pin alone
with open(os.path.join(eco_dir, "inputs.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        key = (int(row["port"]), int(row["queue"]))
        points[key]["alternatives"].append({
            "function": row["function"], "net": row["net"], "consumers": row["pin"].split("/")[0].replace(",", " "),
            "driver": (float(row["driver_x"]), float(row["driver_y"])), "slack": float(row["pin_slack"]),
            "loads": [(float(row["pin_x"]), float(row["pin_y"]))],
        })

spares = []
with open(os.path.join(eco_dir, "spares.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        spares.append({"name": row["name"], "region": row["region"], "kind": row["kind"],
                       "place": (float(row["x"]), float(row["y"]))})
if len(points) != 30 or len(spares) != 160:
    sys.exit("expected 30 patch points and 160 spare gates, found %d and %d" % (len(points), len(spares)))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Extra wire of a late net led through a spare: from the driver to the spare
# and from there to the centre of the moved loads, less the direct run.
def detour(point, place):
    loads = point["loads"]
    centre = (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
    return distance(point["driver"], place) + distance(place, centre) - distance(point["driver"], centre)


# ============================================================================
# Patch kits
# ============================================================================

# Each function has kits of a main gate on the late path and an optional
# helper on the early flags. Pins name the signal they take: point, nonempty,
# full, helper (the helper's output); pins not named keep their tie.
kits = {
    "ready": [
        ("a21o", {"A1": "nonempty", "A2": "full", "B1": "point"}, None, None),
        ("mux2", {"A0": "point", "A1": "nonempty", "S": "full"}, None, None),
    ],
    "term": [
        ("a21o", {"A1": "full", "A2": "full", "B1": "point"}, None, None),
        ("mux2", {"A0": "point", "A1": "full", "S": "full"}, None, None),
    ],
    "ready_inverted": [
        ("mux2", {"A0": "point", "A1": "helper", "S": "full"}, "inv", {"A": "nonempty"}),
        ("mux2", {"A0": "point", "A1": "helper", "S": "full"}, "nand2", {"A": "nonempty", "B": "nonempty"}),
        ("a21o", {"A1": "point", "A2": "helper"}, "nand2", {"A": "full", "B": "nonempty"}),
    ],
    "input_or_full": [
        ("a21o", {"A1": "full", "A2": "full", "B1": "point"}, None, None),
        ("mux2", {"A0": "point", "A1": "full", "S": "full"}, None, None),
    ],
    "input_and_not_full": [
        ("mux2", {"A0": "point", "S": "full"}, None, None),
        ("a21o", {"A1": "point", "A2": "helper"}, "inv", {"A": "full"}),
    ],
}

# ============================================================================
# Assignment
# ============================================================================

# The points are taken from the least slack up, and each takes the free kit
# with the most estimated slack, so the worst queues choose first, across
# regions.
used = set()
choices = {}
for key in sorted(points, key=lambda k: (points[k]["slack"], k)):
    best = None
    for place in points[key]["alternatives"]:
        for kind, pins, helper_kind, helper_pins in kits[place["function"]]:
            for spare in spares:
                if spare["kind"] != kind or spare["name"] in used:
                    continue
                extra = detour(place, spare["place"])
                estimate = place["slack"] - gate_cost - wire_cost * extra
                helper = None
                if helper_kind:
                    free = [s for s in spares if s["kind"] == helper_kind and s["name"] not in used]
                    if not free:
                        continue
                    helper = min(free, key=lambda s: (distance(s["place"], spare["place"]), s["name"]))
                # A nand2 helper in place of an inverter only when no inverter is left
                rank = (round(estimate, 3), helper_kind != "nand2" or kind == "a21o", kind == "a21o")
                if best is None or rank > best[0]:
                    best = (rank, place, kind, pins, spare, extra, estimate, helper_pins, helper)
    if best is None:
        sys.exit("no spare kit left for queue %d.%d" % key)
    _, place, kind, pins, spare, extra, estimate, helper_pins, helper = best
    used.add(spare["name"])
    if helper:
        used.add(helper["name"])
    choices[key] = (place, kind, pins, spare, extra, estimate, helper_pins, helper)

# ============================================================================
# Outputs
# ============================================================================

# One line a queue: port, queue, function and net of the patch point, its
# moved loads, then the main gate with its pins, then the helper gate with
# its pins or a dash.
with open(output_file + ".new", "w") as out:
    for key in sorted(choices):
        place, kind, pins, spare, extra, estimate, helper_pins, helper = choices[key]
        helper_text = "{%s {%s}}" % (helper["name"], " ".join("%s %s" % p for p in sorted(helper_pins.items()))) \
            if helper else "-"
        out.write("%d %d %s {%s} {%s} {%s {%s}} %s\n" % (key[0], key[1], place["function"], place["net"],
                  place["consumers"], spare["name"], " ".join("%s %s" % p for p in sorted(pins.items())),
                  helper_text))
os.replace(output_file + ".new", output_file)

regions = sorted({s["region"] for s in spares})
kinds = ["a21o", "mux2", "inv", "nand2", "nor2"]
with open(estimate_file, "w") as out:
    out.write("Spare assignment, generated by eco/eco1_metal_assign.py.\n\n")

    # Kinds that the placement change's points need, tallied by input
    needs = {"ready": ("a21o",), "term": ("a21o",), "ready_inverted": ("mux2", "inv"),
             "input_and_not_full": ("mux2",)}
    out.write("Kinds needed at the placement change's points, by input, and the spares of\n"
              "the input's own regulator region:\n\n")
    out.write("%-6s %7s %7s %7s %7s %s\n" % ("input", "points", "a21o", "mux2", "inv", "region holds"))
    for port in sorted({k[0] for k in points}):
        tally = {"a21o": 0, "mux2": 0, "inv": 0}
        for key, point in points.items():
            if key[0] == port:
                for kind in needs[point["function"]]:
                    tally[kind] += 1
        held = [s for s in spares if s["region"] == "regulator_%d" % port]
        out.write("%-6d %7d %7d %7d %7d %s\n" % (port, sum(1 for k in points if k[0] == port), tally["a21o"],
                  tally["mux2"], tally["inv"], ", ".join("%d %s" % (sum(1 for s in held if s["kind"] == kind), kind)
                                                          for kind in ("a21o", "mux2", "inv", "nand2", "nor2"))))
    out.write("\n")
    header = "%-6s %-19s %-10s %-26s %-24s %8s %8s %9s %9s" % (
        "queue", "function", "net", "gate", "helper", "flow ns", "dist um", "detour um", "est. ns")
    out.write(header + "\n")
    worst = None
    for key in sorted(choices):
        place, kind, pins, spare, extra, estimate, helper_pins, helper = choices[key]
        signoff_estimate = estimate - signoff_offset
        worst = signoff_estimate if worst is None else min(worst, signoff_estimate)
        out.write("%-6s %-19s %-10s %-26s %-24s %+8.3f %8.0f %9.0f %+9.3f\n" % (
            "%d.%d" % key, place["function"], place["net"], spare["name"], helper["name"] if helper else "-",
            place["slack"], distance(place["driver"], spare["place"]), extra, signoff_estimate))
    out.write("\nWorst estimated sign-off slack %+.3f ns (flow slack less %.2f ns a gate, %.2f ps an um\n"
              "of detour and %.3f ns of flow-to-sign-off offset).\n\n" % (worst, gate_cost, wire_cost * 1000,
                                                                         signoff_offset))
    out.write("%-12s" % "region" + "".join("%7s" % k for k in kinds) + "\n")
    for region in regions:
        counts = {k: 0 for k in kinds}
        for name in used:
            spare = next(s for s in spares if s["name"] == name)
            if spare["region"] == region:
                counts[spare["kind"]] += 1
        out.write("%-12s" % region + "".join("%7d" % counts[k] for k in kinds) + "\n")
    out.write("%-12s" % "all" + "".join("%7d" % sum(1 for n in used if n.split("_")[-2] == k) for k in kinds)
              + "\n")
print(open(estimate_file).read())
