# ----------------------------------------------------------------------------
# floorplan_faults.py : a faulty DEF for each floorplan check item
# ----------------------------------------------------------------------------

"""Writes FOLDER/ITEM.def from a good strip DEF, each with one fault that
exactly one item of strip/scripts/check_floorplan.tcl must report, and
FOLDER/chains.rpt, a chain report with one count wrong.

    floorplan_faults.py GOOD.def SCAN_REPORT FOLDER
"""

import os
import re
import sys


def replace_once(text, pattern, repl, what):
    new, count = re.subn(pattern, repl, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no %s in the DEF" % what)
    return new


def section(text, name):
    start = text.index("\n%s " % name)
    end = text.index("\nEND %s" % name, start)
    return start, end


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    good, report, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    with open(good) as handle:
        text = handle.read()

    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    die_x1, die_y1 = int(die.group(3)), int(die.group(4))
    block = re.search(r"^    - u_router noc_router \+ FIXED \( (\d+) (\d+) \) N ;", text, re.M)
    block_x, block_y = int(block.group(1)), int(block.group(2))
    faults = {}

    # Block mirrored
    faults["block"] = replace_once(text, r"^(    - u_router noc_router \+ FIXED \( \d+ \d+ \)) N ;",
                                   r"\1 FN ;", "block instance")

    # A partner flop inside the halo, west of the block
    faults["halo"] = replace_once(
        text, r"^(    - u_cfg\.addr_q\\\[0\\\]\$_DFF_P_ \S+ \+ PLACED) \( \d+ \d+ \) (\S+) ;",
        r"\1 ( %d %d ) N ;" % (block_x - 3000, block_y + 100 * 3780), "u_cfg.addr_q[0]")

    # A row east of the halo
    faults["bands"] = replace_once(
        text, r"^(ROW ROW_0 .*)$",
        r"\1\nROW ROW_EAST CoreSite %d %d N DO 10 BY 1 STEP 480 0 ;" % (die_x1 - 10 * 480, block_y + 3780 * 10),
        "row 0")

    # A CPU register in the south band
    faults["partners"] = replace_once(
        text, r"^(    - u_link_cpu\.rx_flit_q\\\[0\\\]\$_DFF_P_ \S+ \+ PLACED) \( \d+ \d+ \) (\S+) ;",
        r"\1 ( %d 18900 ) N ;" % block_x, "u_link_cpu.rx_flit_q[0]")

    # A CPU pin on the east edge
    faults["pin sides"] = replace_once(
        text, r"^(    - cpu_rx_data\[0\] \+ NET .*\n      \+ PORT\n        \+ LAYER) Metal4 (\( -?\d+ -?\d+ \) \( \d+ \d+ \))\n"
              r"        \+ FIXED \( \d+ \d+ \) N ;",
        r"\1 Metal3 \2\n        + FIXED ( %d %d ) W ;" % (die_x1, block_y + 500000), "pin cpu_rx_data[0]")

    # The westmost sixty SDRAM pins in reverse order
    start, end = section(text, "PINS")
    chunk = text[start:end]
    pattern = r"^    - sdram_\S+ \+ NET .*\n.*\n.*\n        \+ FIXED (\( (\d+) \d+ \))"
    pins = sorted(re.finditer(pattern, chunk, re.M), key=lambda m: int(m.group(2)))[:60]
    places = [m.group(1) for m in pins]
    moved = dict(zip((m.start(1) for m in pins), reversed(places)))
    pieces = []
    last = 0
    for match in sorted(pins, key=lambda m: m.start(1)):
        pieces.append(chunk[last:match.start(1)])
        pieces.append(moved[match.start(1)])
        last = match.end(1)
    pieces.append(chunk[last:])
    faults["pin order"] = text[:start] + "".join(pieces) + text[end:]

    # A signal pin on TopMetal1
    faults["layers"] = replace_once(
        text, r"^(    - cfg_req \+ NET .*\n      \+ PORT\n        \+ LAYER) Metal3 ", r"\1 TopMetal1 ", "pin cfg_req")

    # A chain broken: one partner flop's scan input taken off its net
    faults["chains"] = replace_once(text, r"^(    - \S+ .*?) \( (u_link_dma\.\S+) SCD \)", r"\1", "a DMA scan input")

    # A synchroniser's first stage followed on its chain by another flop: the
    # register partner's second stage under another name
    stage2 = "u_cfg.u_rst_sync.stage2_q$_DFF_PN0_"
    if text.count(stage2) < 2:
        sys.exit("no %s in the DEF" % stage2)
    faults["stages"] = text.replace(stage2, "u_cfg.u_rst_sync.spare_q$_DFF_PN0_")

    for item, body in faults.items():
        name = item.replace(" ", "_")
        with open(os.path.join(folder, name + ".def"), "w") as handle:
            handle.write(body)

    # A chain report whose count for chain 3 is one short
    with open(report) as handle:
        lines = handle.read().splitlines()
    bad = []
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "3":
            line = line.replace(" %s " % fields[2], " %d " % (int(fields[2]) - 1), 1)
        bad.append(line)
    with open(os.path.join(folder, "chains.rpt"), "w") as handle:
        handle.write("\n".join(bad) + "\n")
    print("wrote %d faulty DEFs and a chain report to %s" % (len(faults), folder))


if __name__ == "__main__":
    main()
