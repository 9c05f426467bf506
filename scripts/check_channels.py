#!/usr/bin/env python3
"""Width of the plain channels between neighbouring tiles of the top."""

import argparse
import sys

from layout_views import read_def, read_lef, component_box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="cpr_tile")
    parser.add_argument("--max", type=float, required=True, help="widest channel in um")
    args = parser.parse_args()

    print(f"channels: reading {args.def_file}")
    macros, _ = read_lef(args.lef)
    if args.tile not in macros:
        sys.exit(f"channels: FAIL, no LEF for {args.tile}")
    design = read_def(args.def_file)
    tiles = [(name, component_box(component, macros)) for name, component in design.components.items()
             if component.master == args.tile and component.status]
    if len(tiles) < 2:
        sys.exit(f"channels: FAIL, {len(tiles)} placed tiles found")

    # Group tiles into rows by overlapping height, then measure each gap from west to east
    rows = []
    for name, box in sorted(tiles, key=lambda item: item[1][1]):
        for row in rows:
            if box[1] < row[0][1][3] and row[0][1][1] < box[3]:
                row.append((name, box))
                break
        else:
            rows.append([(name, box)])
    failed = False
    for row in rows:
        row.sort(key=lambda item: item[1][0])
        for (west, west_box), (east, east_box) in zip(row, row[1:]):
            width = east_box[0] - west_box[2]
            verdict = "ok" if 0 <= width <= args.max else "too wide" if width > args.max else "overlap"
            print(f"channels: {west} to {east}: {width:.2f} um {verdict}")
            failed |= verdict != "ok"
    if all(len(row) < 2 for row in rows):
        sys.exit("channels: FAIL, no two tiles share a row")
    if failed:
        sys.exit(f"channels: FAIL, a channel is wider than {args.max} um or tiles overlap")
    print("channels: PASS")


if __name__ == "__main__":
    main()
