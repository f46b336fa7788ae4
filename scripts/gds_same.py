#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_same.py : compare two GDS streams apart from their dates
# ----------------------------------------------------------------------------

import argparse
import sys

# Record types whose data are dates alone: BGNLIB and BGNSTR carry the
# modification and access time, 12 two-byte words
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        kind = data[offset + 2]
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == ENDLIB:
            break


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()

count = dated = 0
try:
    pairs = zip(records(args.first), records(args.second))
    for (offset, kind, one), (_, other_kind, other) in pairs:
        count += 1
        if kind != other_kind or len(one) != len(other):
            print(f"gds_same: FAIL record {count} at byte {offset} differs in type or length")
            sys.exit(1)
        if one == other:
            continue
        if kind in DATED and one[:4] == other[:4]:
            dated += 1
            continue
        print(f"gds_same: FAIL record {count} at byte {offset} ({kind:#04x}) differs beyond its dates")
        sys.exit(1)
    ends = [sum(1 for _ in records(path)) for path in (args.first, args.second)]
except (OSError, ValueError) as error:
    print(f"gds_same: FAIL {error}")
    sys.exit(1)

if count == 0 or ends[0] != ends[1] or ends[0] != count:
    print(f"gds_same: FAIL the streams hold {ends[0]} and {ends[1]} records")
    sys.exit(1)
print(f"gds_same: PASS {count} records equal, {dated} differing only in their dates")
