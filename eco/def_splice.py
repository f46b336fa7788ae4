#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py : put routed nets of one DEF into another
# ----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: def_splice.py TARGET.def ROUTES.def OUTPUT.def NET_LIST...")
target_file, routes_file, output_file = sys.argv[1:4]
names = []
for list_file in sys.argv[4:]:
    names += [line.strip().replace("\\", "") for line in open(list_file) if line.strip()]
wanted = set(names)
if len(wanted) != len(names):
    sys.exit("a net is listed twice")


def sections(lines):
    """Returns the line ranges of the VIAS and NETS sections."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS)\s+\d+\s*;", line)
        if match:
            found[match.group(1)] = [index]
        match = re.match(r"^END (VIAS|NETS)\s*$", line)
        if match:
            found[match.group(1)].append(index)
    if set(found) != {"VIAS", "NETS"} or any(len(v) != 2 for v in found.values()):
        sys.exit("no complete VIAS and NETS sections")
    return found


# Net blocks of a NETS section: name, first line, line after the last
def net_blocks(lines, first, last):
    blocks = {}
    index = first + 1
    while index < last:
        match = re.match(r"^\s*- (\S+)\s", lines[index])
        if not match:
            sys.exit("unparsed line %d in NETS: %s" % (index + 1, lines[index].strip()))
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                sys.exit("net %s runs past the end of NETS" % match.group(1))
        index += 1
        blocks[match.group(1)] = (start, index)
    return blocks


def unescape(name):
    return name.replace("\\", "")


target = open(target_file).read().split("\n")
# A spacing rule of the routes lives on in their wires, and the target does
# not declare it
routes = [re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", line) for line in open(routes_file).read().split("\n")]
target_sections = sections(target)
routes_sections = sections(routes)

vias_target = target[target_sections["VIAS"][0]:target_sections["VIAS"][1]]
vias_routes = routes[routes_sections["VIAS"][0]:routes_sections["VIAS"][1]]
if vias_target != vias_routes:
    sys.exit("the routes use vias that the target does not define")

target_blocks = {unescape(n): b for n, b in net_blocks(target, *target_sections["NETS"]).items()}
routes_blocks = {unescape(n): b for n, b in net_blocks(routes, *routes_sections["NETS"]).items()}


# Connections of a block, without its routing
def connections(lines, block):
    text = " ".join(line.strip() for line in lines[block[0]:block[1]])
    return re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0].replace("+ USE SIGNAL", "").strip(" ;")


replacement = {}
for name in names:
    if name not in target_blocks or name not in routes_blocks:
        sys.exit("net %s is missing from %s" % (name, target_file if name not in target_blocks else routes_file))
    if connections(target, target_blocks[name]) != connections(routes, routes_blocks[name]):
        sys.exit("net %s has other pins in the routes" % name)
    start, end = routes_blocks[name]
    pins = len(re.findall(r"\( ", connections(routes, routes_blocks[name])))
    if pins > 1 and not any("ROUTED" in line for line in routes[start:end]):
        sys.exit("net %s has pins but no route" % name)
    replacement[target_blocks[name][0]] = (target_blocks[name][1], routes[start:end])

output = []
index = 0
while index < len(target):
    if index in replacement:
        end, lines = replacement[index]
        output += lines
        index = end
    else:
        output.append(target[index])
        index += 1
with open(output_file, "w") as out:
    out.write("\n".join(output))
print("%d nets spliced from %s into %s" % (len(names), routes_file, output_file))
