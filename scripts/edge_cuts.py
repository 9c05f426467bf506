#!/usr/bin/env python3
"""The top's via cuts nearest the via cuts of its tile copies, read from the DEFs.

The top's router sees a tile only through its abstract, so a top cut can land
close to a tile cut that the abstract does not list. This script places every
via cut of the tile's DEF that lies within 2 um of its edge in each placed
copy of the tile, finds the top's cuts on the same cut layer within 45 nm of
one (edge to edge, as the cuts' sizes in the kit's technology LEF give them),
and lists the nearest pairs. It reports distances and judges nothing: the
rules are sign-off's DRC.

It exits with 1 if a DEF is missing, holds no tile copy or no via, or names
a via whose cut size it does not know.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Cut layer and half sizes in nm (x, y) of each via of the kit's technology LEF that the routers use
CUTS = {
    "VIA12": ("V1", 9, 9),
    "VIA23": ("V2", 9, 9),
    "VIA34": ("V3", 9, 12),
    "VIA45": ("V4", 12, 12),
    "VIA56": ("V5", 12, 16),
    "VIA67": ("V6", 16, 16),
    "VIA78": ("V7", 16, 16),
}
BAND_NM = 2000
REACH_NM = 45
CELL_NM = 200
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)\s*(\w+)?")


def fail(message):
    print(f"edge_cuts: {message}", file=sys.stderr)
    sys.exit(1)


def read_vias(path, special):
    """Each via of the DEF's routing: (net, x, y, via name), special wiring too if asked, and the number of
    vias that the DEF itself defines (the supply grid's arrays), which are left out."""
    vias = []
    own = set()
    skipped = 0
    inside = False
    net = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*- (\S+) \+ (?:VIARULE|RECT|POLYGON)", line)
            if match:
                own.add(match.group(1))
            if line.startswith("NETS") or (special and line.startswith("SPECIALNETS")):
                inside = True
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                inside = False
                continue
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            x = y = None
            for px, py, name in POINT.findall(line):
                if px != "*":
                    x = int(px)
                if py != "*":
                    y = int(py)
                if not name or x is None or y is None or not name.startswith("VIA"):
                    continue
                if name in own:
                    skipped += 1
                    continue
                if name not in CUTS:
                    fail(f"{path}: via {name} has no known cut size")
                vias.append((net, x, y, name))
    if not vias:
        fail(f"{path}: no via in its routing")
    return vias, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--master", default="cpr_tile", help="the tile's cell name in the top")
    parser.add_argument("--list", type=int, default=10, help="pairs to list")
    args = parser.parse_args()

    for path in (args.tile, args.top):
        if not os.path.isfile(path):
            fail(f"no DEF {path}")
    size = None
    with open(args.tile) as file:
        for line in file:
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match:
                size = (int(match.group(1)), int(match.group(2)))
                break
    if size is None:
        fail(f"{args.tile}: no DIEAREA from the origin")
    width, height = size
    tile_vias, skipped = read_vias(args.tile, True)
    edge = [v for v in tile_vias
            if v[1] < BAND_NM or v[1] > width - BAND_NM or v[2] < BAND_NM or v[2] > height - BAND_NM]

    copies = []
    with open(args.top) as file:
        for line in file:
            match = re.match(rf"\s*- (\S+) {re.escape(args.master)} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", line)
            if match:
                copies.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if not copies:
        fail(f"{args.top}: no placed copy of {args.master}")

    grid = defaultdict(list)
    for name, ox, oy, orient in copies:
        for net, x, y, via in edge:
            if orient == "N":
                point = (ox + x, oy + y)
            elif orient == "S":
                point = (ox + width - x, oy + height - y)
            elif orient == "FN":
                point = (ox + width - x, oy + y)
            elif orient == "FS":
                point = (ox + x, oy + height - y)
            else:
                fail(f"{args.top}: {name} in orientation {orient}, which this script does not place")
            layer = CUTS[via][0]
            grid[(layer, point[0] // CELL_NM, point[1] // CELL_NM)].append((name, net, point, via))

    pairs = []
    top_vias, _ = read_vias(args.top, False)
    for net, x, y, via in top_vias:
        layer, hx, hy = CUTS[via]
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for name, tile_net, (tx, ty), tile_via in grid.get((layer, x // CELL_NM + dx, y // CELL_NM + dy), []):
                    _, thx, thy = CUTS[tile_via]
                    gap = math.hypot(max(0, abs(tx - x) - hx - thx), max(0, abs(ty - y) - hy - thy))
                    if gap < REACH_NM and (tx, ty) != (x, y):
                        pairs.append((gap, layer, net, x, y, name, tile_net, tx, ty))
    pairs.sort()

    print(f"{len(copies)} copies of {args.master}, {len(edge)} tile cuts within {BAND_NM / 1000:g} um of its edge; "
          f"top cuts within {REACH_NM} nm of one: {len(pairs)}")
    print(f"  left out: {skipped} vias of the tile's supply grid that its DEF defines")
    for gap, layer, net, x, y, name, tile_net, tx, ty in pairs[:args.list]:
        print(f"  {gap:.0f} nm {layer}: top {net} at ({x / 1000:.3f}, {y / 1000:.3f}), "
              f"{name} {tile_net} at ({tx / 1000:.3f}, {ty / 1000:.3f})")


if __name__ == "__main__":
    main()
