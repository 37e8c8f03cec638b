#!/usr/bin/env python3
"""Flip-flops and LUTs a tile inside the SCLK regions, in the columns beside them and in the
rest of the die, from a placement written by flow/dump_placement.py.

usage: flow/region_density.py PLACEMENT_TSV COLUMNS
"""
import collections
import sys

ROWS = (40, 93)


def area(x, y, width):
    host_edge = 1 + width
    line_edge = 125 - width
    if ROWS[0] <= y <= ROWS[1] and 2 <= x <= host_edge:
        return "host region"
    if ROWS[0] <= y <= ROWS[1] and line_edge <= x <= 124:
        return "line region"
    # three columns beside each region, two rows above and below
    if ROWS[0] - 2 <= y <= ROWS[1] + 2 and (x <= host_edge + 3 or x >= line_edge - 3):
        return "beside"
    return "rest"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    width = int(sys.argv[2])
    flops = collections.Counter()
    luts = collections.Counter()
    for line in open(sys.argv[1]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4:
            sys.exit("unparsed line: %r" % line)
        x, y, kind = int(fields[1]), int(fields[2]), fields[3]
        if kind == "TRELLIS_FF":
            flops[(x, y)] += 1
        elif kind == "TRELLIS_COMB":
            luts[(x, y)] += 1
    if not flops or not luts:
        sys.exit("no logic cells in %s" % sys.argv[1])
    tiles = collections.defaultdict(list)
    for tile in set(flops) | set(luts):
        tiles[area(*tile, width)].append(tile)
    print("%-12s %6s %10s %10s %10s" % ("area", "tiles", "FF/tile", "LUT/tile", "8 LUTs"))
    for name in ("host region", "line region", "beside", "rest"):
        used = tiles.get(name, [])
        if not used:
            sys.exit("no used tile in %s" % name)
        full = sum(1 for tile in used if luts[tile] == 8)
        print("%-12s %6d %10.2f %10.2f %10d" % (name, len(used), sum(flops[t] for t in used) / len(used),
                                                sum(luts[t] for t in used) / len(used), full))


if __name__ == "__main__":
    main()
