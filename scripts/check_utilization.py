#!/usr/bin/env python3
"""Core utilization of a placed level against its target."""

import argparse
import sys

from layout_views import read_def, read_lef, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.03)
    args = parser.parse_args()

    print(f"utilization: reading {args.def_file}")
    macros, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    area = core_area(design, sites)
    if area <= 0:
        sys.exit("utilization: FAIL, no placement rows in the layout")

    cells = 0.0
    unknown = set()
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            unknown.add(component.master)
            continue
        if macro.kind != "CORE" or component.master.startswith(("FILLER", "DECAP")):
            continue
        cells += macro.width * macro.height
    if unknown:
        sys.exit(f"utilization: FAIL, no LEF for {sorted(unknown)[:5]}")

    utilization = cells / area
    low, high = args.target - args.tolerance, args.target + args.tolerance
    print(f"utilization: {cells:.1f} um2 of cells in {area:.1f} um2 of core rows = {utilization:.1%} "
          f"(target {args.target:.0%}, {low:.0%} to {high:.0%})")
    if not low <= utilization <= high:
        sys.exit("utilization: FAIL")
    print("utilization: PASS")


if __name__ == "__main__":
    main()
