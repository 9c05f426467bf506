#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or placed layout."""

import argparse
import re
import sys

from layout_views import read_def, is_logic_cell

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def masters_of_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a gate netlist (.v) or a DEF")
    parser.add_argument("--max", type=float, required=True)
    args = parser.parse_args()

    print(f"slvt: reading {args.layout}")
    if args.layout.endswith(".v"):
        masters = masters_of_netlist(args.layout)
    else:
        masters = [component.master for component in read_def(args.layout).components.values()]
    flavours = [FLAVOUR.search(master) for master in masters if is_logic_cell(master)]
    flavours = [found.group(1) for found in flavours if found]
    if not flavours:
        sys.exit("slvt: FAIL, no standard cells found")
    share = flavours.count("SL") / len(flavours)
    print(f"slvt: {flavours.count('SL')} of {len(flavours)} cells are SLVT = {share:.1%} (at most {args.max:.0%})")
    if share > args.max:
        sys.exit("slvt: FAIL")
    print("slvt: PASS")


if __name__ == "__main__":
    main()
